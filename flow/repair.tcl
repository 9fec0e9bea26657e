source [file join [file dirname [info script]] settings.tcl]
open_stage 8_dpl

# planned clock insertion, ideal clocks
set_clock_latency $clock_insertion_estimate [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# slew, load and fanout, which also builds the scan_en tree
set_max_fanout $max_fanout [current_design]
repair_design

# setup at SS
repair_timing -setup -setup_margin $setup_margin
legalize_clear_of_pin_sides
check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
check_constraints $results/9_repair.check_setup.rpt

# placed timing
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

# lookup register to the table address pins
set table_address {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $table_master" *]] {
  if {[string match addr_in* [get_property $pin lib_pin_name]]} {
    lappend table_address $pin
  }
}
report_checks -to $table_address -path_delay max -format full -digits 1
report_checks -to $table_address -path_delay max -format end -group_path_count 12 -endpoint_path_count 1

# size and threshold voltage mix
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Cells: %d logic cells, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
set scan_enable_loads [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
puts "scan_en drives $scan_enable_loads pins directly"

save_stage 9_repair
