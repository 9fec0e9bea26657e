source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
set ::clock_tree_built 1
open_eco_start $results/eco1_timing.odb
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# the start's fillers back where no cell stands now
# Fillers that a new cell overlaps stay out, and the gaps that they leave are
# filled again, so that every other filler keeps its name and place.
set site [expr {round($site_width * [$block getDefUnits])}]
set row [expr {round($row_height * [$block getDefUnits])}]
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
    dict set taken "$x,[$box yMin]" 1
  }
}
set channel [open $results/eco1_fillers.txt]
set restored 0
set dropped 0
while {[gets $channel line] >= 0} {
  lassign $line name master x y orient
  set width [[$db findMaster $master] getWidth]
  set free 1
  for {set column $x} {$column < $x + $width} {incr column $site} {
    if {[dict exists $taken "$column,$y"]} {
      set free 0
      break
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $channel
puts "ECO: $restored fillers restored, $dropped left out under new cells"
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $results/eco1_finish.antenna.rpt
report_design_area

# final files, written before extraction
save_stage eco1_finish
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_abstract_lef $results/$design.lef

# timing on extracted wires
file delete -force $results/final.spef
extract_parasitics
write_spef $results/final.spef
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef
report_clock_latency -clock core_clk -corner ss
report_corner_slack
report_eco_slack final
report_check_types -max_slew -max_capacitance -max_fanout -violators
