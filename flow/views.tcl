# Timing view of the routed tile for one corner, in a session of its own
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# one corner's libraries
# With several corners loaded, the fast view would take the slow clock-to-output
# and hide hold misses at the chip level.
set corner_tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
foreach lib $liberty_files {
  regsub {_SS_} $lib $corner_tag corner_lib
  read_liberty $corner_lib
}
read_db $results/final.odb

# parasitics
source $rc_file
extract_parasitics
write_spef $views/mfe_tile.$corner.spef
read_spef $views/mfe_tile.$corner.spef

# The hand-off constraints leave out the port drivers. The model would count a
# port's driving cell, the clock port's too, into every arc of that port, and
# the chip times its own drivers into the tile's pins.
# The constraints follow the parasitics, because the port budgets count from
# the register nearest the mean clock arrival of the timing at hand, and on
# bare wires that register lay 4 to 9 ps off the routed mean. The parasitics
# are read again after the constraints' loads.
set ::clock_tree_built 1
read_sdc $views/mfe_tile.func.sdc
read_spef $views/mfe_tile.$corner.spef

# the model
write_timing_model -library_name mfe_tile_$corner $views/mfe_tile.$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ports with the least hold slack, and every input below zero without a driver
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
set missed [find_timing_paths -path_delay min -from [all_inputs] -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts "Inputs below zero hold without a driver: [llength $missed] endpoints"
foreach path $missed {
  puts [format "  %s from %s: %.1f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
