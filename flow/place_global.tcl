source [file join [file dirname [info script]] settings.tcl]
open_stage 4_scan

# planned clock insertion, ideal clocks
set_clock_latency $clock_insertion_estimate [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# checks before placement
check_constraints $results/5_gpl.check_setup.rpt
check_macros
check_supply_pins

global_placement -timing_driven -density $placement_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_gpl
