# Functional ECO 1 (credit status) on release 1.1's routed database

# Hold margin of the timing ECO at FF, as release 1.1's own ECO had it. The
# sign-off then read the worst hold at FF as +2.0 ps.
set eco1_hold_margin 2
set eco1_setup_margin 5

# counters of the credit loop, and the new marks
set eco1_counter_pattern {u_egress.u_allocator.credit\\\[*}
set eco1_mark_pattern {u_egress.u_allocator.credit_mark*}

# No group of new flops follows an allocator flop on its chain, because the
# scan wire would load a flop of the one-cycle credit loop.
set eco1_stitch_avoid {u_egress.u_allocator.*}

proc open_eco_start {path} {
  global liberty_files sdc_file rc_file dont_use_cells
  define_corners ss ff
  foreach lib $liberty_files {
    read_liberty -corner ss $lib
    regsub {_SS_} $lib {_FF_} fast_lib
    read_liberty -corner ff $fast_lib
  }
  read_db $path
  read_sdc $sdc_file
  source $rc_file
  set_dont_use $dont_use_cells
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc write_start_cells {states path} {
  set channel [open $path w]
  dict for {name state} $states {
    puts $channel [list $name {*}$state]
  }
  close $channel
}

proc read_start_cells {path} {
  set states [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set states [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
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

# Every placed cell that is as it was in the snapshot is locked while the
# placer runs, so that only new and resized cells move.
proc lock_start_cells {states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name]
        && [dict get $states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New cells are legalized with the pin-side zones blocked, because with every
# start cell locked the nearest free site of a new clock or high-drive cell
# can lie in a zone again and again.
proc legalize_new_cells {} {
  set block [ord::get_db_block]
  set blockages {}
  foreach zone [pin_side_zones] {
    lassign $zone x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
  clear_pin_sides
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {[clear_pin_sides] > 0} {
    error "clock or high-drive cells remain on pin-side rail ends after legalization"
  }
}

proc read_extracted {spef} {
  file delete -force $spef
  extract_parasitics
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

proc worst_slack_line {label corner delay pins} {
  if {$pins eq {}} {
    return " $label -"
  }
  set paths [find_timing_paths -corner $corner -path_delay $delay -to $pins -sort_by_slack -group_path_count 1]
  if {$paths eq {}} {
    return " $label -"
  }
  return [format " %s %.1f" $label [get_property [lindex $paths 0] slack]]
}

proc pins_of {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pins [get_pins "[$inst getName]/$pin"]
    }
  }
  return $pins
}

# worst slack overall, on the credit counters and marks, and hold at FF on
# the endpoints of the start database and on the new ones
proc report_eco_slack {when {start_states {}}} {
  global eco1_counter_pattern eco1_mark_pattern
  set line "ECO slack $when (ps):"
  foreach {corner delay label} {ss max "setup SS" ss min "hold SS" ff min "hold FF"} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    append line [format " %s %.1f" $label [get_property $path slack]]
  }
  puts $line
  set counters [pins_of $eco1_counter_pattern D]
  set marks [pins_of $eco1_mark_pattern D]
  puts "ECO credit loop $when (ps):[worst_slack_line {counters setup SS} ss max $counters][worst_slack_line {marks setup SS} ss max $marks][worst_slack_line {marks hold FF} ff min $marks]"
}

proc report_hold_endpoints {when start_states} {
  set old {}
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
      continue
    }
    foreach pin {D SI} {
      if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        continue
      }
      if {[dict exists $start_states [$inst getName]]} {
        lappend old [get_pins "[$inst getName]/$pin"]
      } else {
        lappend new [get_pins "[$inst getName]/$pin"]
      }
    }
  }
  puts "ECO hold at FF $when (ps):[worst_slack_line {start endpoints} ff min $old][worst_slack_line {new endpoints} ff min $new]"
}

# Nets whose pins changed, or that touch a new, moved or resized cell
proc changed_nets {start_states start_pins} {
  set block [ord::get_db_block]
  set nets [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      dict set nets $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_states $name]
        && [dict get $start_states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Reroutes the given nets inside an incremental global route that the
# caller started, then runs the detailed router as the routing stage does.
proc reroute {nets stage} {
  global results min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $nets] nets to reroute"
  global_route -end_incremental -congestion_report_file $results/$stage.congestion.rpt
  set_thread_count 8
  set keepouts [add_grid_v1_keepouts]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
  detailed_route -output_drc $results/$stage.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set_thread_count 4
  check_antennas -report_file $results/$stage.antenna.rpt
}

# Scan chains: each flop in shift order, from the scan input through buffers
# and inverters to the scan output gate. A flop whose scan input is its
# predecessor's output net itself marks a hop without buffers.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set direct {}
  for {set step 0} {$step < 4000} {incr step} {
    # the next scan input, or the output gate, through buffers and inverters
    set reached {}
    set frontier [list $net 1]
    set visited [dict create [$net getName] 1]
    while {$frontier ne {}} {
      set frontier [lassign $frontier current plain]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend reached [list $inst $plain]
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
          lappend reached [list end $plain]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && ![dict exists $visited [$output getName]]} {
            dict set visited [$output getName] 1
            lappend frontier $output 0
          }
        }
      }
    }
    if {[llength $reached] != 1} {
      error "chain $chain: [llength $reached] scan inputs after [llength $flops] flops at [$net getName]"
    }
    lassign [lindex $reached 0] inst plain
    if {$inst eq "end"} {
      return [list $flops $direct]
    }
    lappend flops $inst
    lappend direct $plain
    set net [[$inst findITerm QN] getNet]
  }
  error "chain $chain does not end"
}

# Four marks into each core chain, and the other new flops one to a chain
# from the shortest. Each group goes in after the chain's flop nearest to it,
# at a hop without buffers.
proc stitch_new_flops {new_flops} {
  global core_chains eco1_mark_pattern eco1_stitch_avoid
  set block [ord::get_db_block]
  set marks {}
  set others {}
  foreach inst $new_flops {
    if {[string match $eco1_mark_pattern [$inst getName]]} {
      lappend marks [list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
    } else {
      lappend others $inst
    }
  }
  if {[llength $marks] != 4 * $core_chains} {
    error "[llength $marks] marks for $core_chains chains"
  }

  # chains west to east by their flops' mean x, marks west to east
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lassign [trace_chain $chain] flops direct
    set xs [lmap flop $flops {set x [[$flop getBBox] xCenter]}]
    lappend chains [list $chain [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [llength $flops]]
  }
  set groups [dict create]
  set ordered [lsort -integer -index 1 $marks]
  set first 0
  foreach entry [lsort -real -index 1 $chains] {
    set group [lsort -integer -index 2 [lrange $ordered $first [expr {$first + 3}]]]
    dict set groups [lindex $entry 0] [lmap mark $group {lindex $mark 0}]
    incr first 4
  }
  set lengths [dict create]
  foreach entry $chains {
    dict set lengths [lindex $entry 0] [expr {[lindex $entry 2] + 4}]
  }
  foreach inst $others {
    set shortest [lindex [lsort -integer -stride 2 -index 1 $lengths] 0]
    dict lappend groups $shortest $inst
    dict incr lengths $shortest
  }

  dict for {chain group} $groups {
    lassign [trace_chain $chain] flops direct
    set xs [lmap inst $group {set x [[$inst getBBox] xCenter]}]
    set ys [lmap inst $group {set y [[$inst getBBox] yCenter]}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      if {![lindex $direct [expr {$index + 1}]] || [string match $eco1_stitch_avoid [[lindex $flops $index] getName]]} {
        continue
      }
      set box [[lindex $flops $index] getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "chain $chain has no hop without buffers"
    }
    set before [lindex $flops $best]
    set after [lindex $flops [expr {$best + 1}]]
    set previous [[$before findITerm QN] getNet]
    foreach inst $group {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $previous
    puts "ECO chain $chain: [llength $group] flops after [$before getName]"
  }
  for {set chain 0} {$chain <= $core_chains} {incr chain} {
    puts "Chain $chain: [llength [lindex [trace_chain $chain] 0]] flops"
  }
}
