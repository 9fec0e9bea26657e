source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
set ::clock_tree_built 1
open_eco_start $results/eco1_patch.odb
set_propagated_clock [all_clocks]
set start_cells [read_start_cells $results/eco1_start_cells.txt]

# timing on the routed wires, before the ECO's repair
set block [ord::get_db_block]
read_extracted $results/eco1_timing_before.spef
report_corner_slack
report_eco_slack before
report_hold_endpoints before $start_cells
report_checks -corner ss -path_delay max -format full_clock_expanded -fields {cap fanout} -digits 1 -group_path_count 3 -endpoint_path_count 1
report_checks -corner ff -path_delay min -format full_clock_expanded -fields {cap fanout} -digits 1 -group_path_count 3 -endpoint_path_count 1

# setup, then hold at FF on every endpoint that misses the margin
# The start's cells keep their sizes, so that none of them moves, and the
# repair works with the new cells and new buffers.
set frozen {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend frozen [$inst getName]
  }
}
set_dont_touch [get_cells $frozen]
# The repair legalizes what it inserts, so the cells are locked before it.
set before_cells [cell_states]
set before_pins [net_pins]
set locked [lock_start_cells $before_cells]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco1_setup_margin
repair_hold $eco1_hold_margin

# only new cells move
legalize_new_cells
unlock_cells $locked
check_placement -verbose
global_connect
check_supply_pins
reroute [changed_nets $before_cells $before_pins] eco1_timing

# timing after the ECO
read_extracted $results/eco1_timing.spef
report_corner_slack
report_eco_slack after
report_hold_endpoints after $start_cells
save_stage eco1_timing
