source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage_corners 12_drt
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_extracted {spef} {
  file delete -force $spef
  extract_parasitics
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

proc report_eco_slack {when} {
  set line "ECO slack $when (ps):"
  foreach {corner delay label} {ss max "setup SS" ss min "hold SS" ff min "hold FF"} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    append line [format " %s %.1f" $label [get_property $path slack]]
  }
  puts $line
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Max slew and capacitance of every pin at both corners against the limits
# of the libraries; the stage fails on any violation.
proc check_electrical_limits {} {
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "Electrical limits: $slew slew and $cap capacitance violations"
  if {$slew > 0 || $cap > 0} {
    error "electrical limits violated: $slew slew, $cap capacitance"
  }
}

# timing on the routed wires
read_extracted $results/13_eco.spef
report_corner_slack
report_eco_slack before

# repair at SS and FF
# The port buffers are held: the hold repair at FF once made the buffer of
# scan_in[2] a delay cell, which then drove its 104 um wire to the chain's
# head at a slew of 328 ps at SS, over the 320 ps limit, and no slew repair
# follows it. The repair adds its own buffer there instead.
set port_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] port_buffer*]
foreach name $port_buffers {
  set_dont_touch [get_cells $name]
}
puts "ECO: [llength $port_buffers] port buffers held"
set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

# place the new and resized cells only
# Every other placed cell is locked while the placer runs, so that only the
# new and resized cells move, and is set back to PLACED after.
set repaired [cell_states]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $repaired $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize_clear_of_pin_sides
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

# cells and nets that changed
set cells_after [cell_states]
set changed_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed_cells $name 1
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    dict set changed_cells $name 1
    incr removed
  }
}
set touched_nets [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched_nets $name 1
  }
}
foreach name [dict keys $changed_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
puts "ECO: [dict size $changed_cells] cells changed ($removed removed), [dict size $touched_nets] nets to reroute"

if {[dict size $changed_cells] == 0 && [dict size $touched_nets] == 0} {
  global_route -end_incremental
  puts "ECO: routing skipped"
} else {
  # reroute the touched nets
  foreach name [dict keys $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $results/13_eco.congestion.rpt

  # detailed route as in the routing stage
  set_thread_count 8
  set keepouts [add_grid_v1_keepouts]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
  detailed_route -output_drc $results/13_eco.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set_thread_count 4
  check_antennas -report_file $results/13_eco.antenna.rpt

  # timing after the ECO
  read_extracted $results/13_eco.spef
  report_corner_slack
}
report_eco_slack after
foreach name $port_buffers {
  unset_dont_touch [get_cells $name]
}

# slew and load limits at both corners on the extracted wires
# Hold repair works at FF and does not see the slew that a change gives at
# SS, and nothing repairs slew after this stage.
check_electrical_limits

save_stage 13_eco
