source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage_corners 10_cts
set_propagated_clock [all_clocks]

# layers
# Clock nets that reach no register stay on M6 and M7 with the trunk.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
set_wire_rc -clock -layer M5

# global route
global_route -congestion_report_file $results/11_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_latency -clock core_clk -corner ss
report_corner_slack

# repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $route_hold_margin
legalize_clear_of_pin_sides
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/11_grt.congestion_after_repair.rpt
global_connect
check_supply_pins

# timing at global route
estimate_parasitics -global_routing
report_clock_latency -clock core_clk -corner ss
report_clock_latency -clock ring_clk -corner ss
report_corner_slack
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# antennas
check_antennas -report_file $results/11_grt.antenna.rpt
report_design_area

save_stage 11_grt
