source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage_corners 11_grt
set_propagated_clock [all_clocks]
set_thread_count 8

# V1 keep-outs around the grid's via arrays
set keepouts [add_grid_v1_keepouts]

# detailed route on the global guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
detailed_route -output_drc $results/12_drt.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# The keep-outs served the router only.
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# antennas
check_antennas -report_file $results/12_drt.antenna.rpt

save_stage 12_drt
