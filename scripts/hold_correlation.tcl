# Endpoint slack of one view of the layout (HOLD_VIEW), or the comparison of the views

set study $::env(HOLD_STUDY)
set view $::env(HOLD_VIEW)
file mkdir $study

set all_paths 1000000
proc endpoint_report {delay corner file} {
  global all_paths
  report_checks -path_delay $delay -corner $corner -format end -group_path_count $all_paths \
    -endpoint_path_count 1 -no_line_splits -digits 2 > $file
}

if {$view ne "compare"} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set ::clock_tree_built 1

  switch -- $view {
    grt {
      open_stage_corners 11_grt
      set_propagated_clock [all_clocks]
      set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
      set_wire_rc -clock -layer M5
      estimate_parasitics -global_routing
    }
    placement {
      open_stage_corners 10_cts
      set_propagated_clock [all_clocks]
      set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    placement_routed {
      open_stage_corners final
      set_propagated_clock [all_clocks]
      set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    extracted {
      open_stage_corners final
      set_propagated_clock [all_clocks]
      read_spef -corner ss $results/final.spef
      read_spef -corner ff $results/final.spef
    }
    unrepaired {
      # The tree as built, without the hold buffers that followed it. Only the
      # session's copy loses them; nothing is written back.
      open_stage_corners 10_cts
      set_propagated_clock [all_clocks]
      set hold_buffers [get_cells hold*]
      puts "Hold buffers removed: [llength $hold_buffers]"
      remove_buffers $hold_buffers
      set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    ideal {
      # Placement before the tree, timed as the repair stage times it.
      unset ::clock_tree_built
      open_stage_corners 9_repair
      set_clock_latency $clock_insertion_estimate [all_clocks]
      set_routing_layers -signal $min_routing_layer-$max_routing_layer
      estimate_parasitics -placement
    }
    default {
      error "unknown view $view"
    }
  }

  endpoint_report min ff $study/$view.hold_ff.rpt
  endpoint_report max ss $study/$view.setup_ss.rpt

  # SRAM paths in full, with the clock arrivals at both ends
  set sram_inputs {}
  set sram_clocks {}
  foreach master [list $buffer_master $table_master] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
        lappend sram_clocks $pin
      } else {
        lappend sram_inputs $pin
      }
    }
  }
  report_checks -path_delay min -corner ff -to $sram_inputs -format full -group_path_count $all_paths \
    -endpoint_path_count 1 -no_line_splits -digits 2 > $study/$view.sram_in_hold_ff.rpt
  report_checks -path_delay max -corner ss -to $sram_inputs -format end -group_path_count $all_paths \
    -endpoint_path_count 1 -no_line_splits -digits 2 > $study/$view.sram_in_setup_ss.rpt
  report_checks -path_delay max -corner ss -from $sram_clocks -format end -group_path_count $all_paths \
    -endpoint_path_count 1 -no_line_splits -digits 2 > $study/$view.sram_read_setup_ss.rpt
  report_checks -path_delay min -corner ff -from $sram_clocks -format end -group_path_count $all_paths \
    -endpoint_path_count 1 -no_line_splits -digits 2 > $study/$view.sram_read_hold_ff.rpt
  set channel [open $study/$view.sram_clocks.txt w]
  foreach pin $sram_clocks {
    puts $channel "[get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
  close $channel
  report_clock_latency -clock core_clk -scenes ff
  report_clock_latency -clock core_clk -scenes ss
  exit
}

# endpoint reports: worst slack per endpoint over the path groups
proc read_endpoints {file} {
  set channel [open $file]
  set slacks [dict create]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint master required actual slack]} {
      if {[regexp {\((MET|VIOLATED)\)} $line]} {
        error "$file: cannot parse endpoint line: $line"
      }
      continue
    }
    if {![dict exists $slacks $endpoint] || $slack < [lindex [dict get $slacks $endpoint] 1]} {
      dict set slacks $endpoint [list $master $slack]
    }
  }
  close $channel
  if {[dict size $slacks] == 0} {
    error "no endpoints in $file"
  }
  return $slacks
}

proc endpoint_class {endpoint master} {
  if {$master in {output input}} {
    return port
  }
  set pin [lindex [split $endpoint /] end]
  regsub {\[[0-9]+\]$} $pin {} pin
  if {[string match fake* $master]} {
    switch -- $pin {
      addr_in - raddr_in - waddr_in {return "SRAM address"}
      wd_in - wdata_in - wmask_in {return "SRAM data"}
      default {return "SRAM enable"}
    }
  }
  switch -- $pin {
    SI {return "scan SI"}
    D {return "functional D"}
    default {return other}
  }
}

proc quantile {sorted share} {
  set count [llength $sorted]
  set index [expr {min($count - 1, max(0, int(floor($share * ($count - 1)))))}]
  return [lindex $sorted $index]
}

proc summary {values} {
  set sorted [lsort -real $values]
  return [format "%7d %8.1f %8.1f %8.1f %8.1f %8.1f" [llength $sorted] [lindex $sorted 0] \
    [quantile $sorted 0.01] [quantile $sorted 0.5] [quantile $sorted 0.99] [lindex $sorted end]]
}

set classes {"scan SI" "SRAM address" "SRAM data" "SRAM enable" "functional D" port other}
set output [open $study/correlation.txt w]
proc say {text} {
  global output
  puts $output $text
  puts $text
}

# Difference between two views per endpoint, extracted minus estimated
foreach {estimate reference} {grt extracted placement extracted placement_routed extracted} {
  foreach {check title} {hold_ff "hold at FF" setup_ss "setup at SS"} {
    set estimated [read_endpoints $study/$estimate.$check.rpt]
    set measured [read_endpoints $study/$reference.$check.rpt]
    set deltas [dict create]
    set missing 0
    set pairs {}
    dict for {endpoint entry} $estimated {
      lassign $entry master slack
      if {![dict exists $measured $endpoint]} {
        incr missing
        continue
      }
      set after [lindex [dict get $measured $endpoint] 1]
      set class [endpoint_class $endpoint $master]
      dict lappend deltas $class [expr {$after - $slack}]
      dict lappend deltas all [expr {$after - $slack}]
      lappend pairs [list $endpoint $class $slack $after]
    }
    say ""
    say "$title, $reference minus $estimate (ps), $missing endpoints of $estimate not in $reference"
    say [format "%-14s %7s %8s %8s %8s %8s %8s" class count min 1% median 99% max]
    foreach class [concat all $classes] {
      if {[dict exists $deltas $class]} {
        say [format "%-14s %s" $class [summary [dict get $deltas $class]]]
      }
    }

    if {$check ne "hold_ff"} {
      continue
    }

    # Margin for the estimate: an endpoint repaired to slack M keeps M plus
    # its own difference. Endpoints far above any margin are not at risk, and
    # those under 40 ps are the ones that the flow's repair has set.
    set failing 0
    foreach pair $pairs {
      lassign $pair endpoint class slack after
      if {$slack >= 0 && $after < 0} {
        incr failing
      }
    }
    say "Endpoints that meet hold at $estimate and fail after extraction: $failing"
    foreach window {40.0 100.0 1e9} {
      set losses {}
      foreach pair $pairs {
        lassign $pair endpoint class slack after
        if {$slack < $window} {
          lappend losses [list [expr {$slack - $after}] $endpoint $class $slack $after]
        }
      }
      set losses [lsort -real -decreasing -index 0 $losses]
      set scope [expr {$window > 1e6 ? "all endpoints" : "endpoints under $window ps at $estimate"}]
      set margins {}
      foreach keep {0 5 20 50 100} {
        lappend margins [format "%d: %.1f" $keep [expr {max(0.0, [lindex $losses $keep 0])}]]
      }
      say "Margin for $scope ([llength $losses]), by endpoints left to a later repair: [join $margins {, }]"
    }
    say "Worst losses (estimated minus extracted, endpoint, class, slack before and after):"
    foreach entry [lrange $losses 0 9] {
      lassign $entry loss endpoint class slack after
      say [format "  %6.1f %s (%s) %.1f -> %.1f" $loss $endpoint $class $slack $after]
    }
  }
}

# Slack before hold repair, per class
foreach {estimate title} {unrepaired "after the tree, before hold repair" ideal "before the tree, ideal clocks"} {
  set slacks [dict create]
  dict for {endpoint entry} [read_endpoints $study/$estimate.hold_ff.rpt] {
    lassign $entry master slack
    dict lappend slacks [endpoint_class $endpoint $master] $slack
  }
  say ""
  say "Hold slack at FF $title ($estimate view, ps)"
  say [format "%-14s %7s %8s %8s %8s %8s %8s %8s %8s %8s %8s" class count min 1% median 99% max "< 0" "< 5" "< 10" "< 20"]
  foreach class $classes {
    if {![dict exists $slacks $class]} {
      continue
    }
    set values [dict get $slacks $class]
    set counts {}
    foreach limit {0 5 10 20} {
      set under 0
      foreach value $values {
        if {$value < $limit} {
          incr under
        }
      }
      lappend counts [format %8d $under]
    }
    say [format "%-14s %s %s" $class [summary $values] [join $counts " "]]
  }
}

# SRAM input paths: clock arrivals at both ends and the hold that each class lacks
proc read_full_paths {file} {
  set channel [open $file]
  set paths [dict create]
  set clock_lines {}
  set data_start ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Startpoint:} $line]} {
      set clock_lines {}
      set crpr 0.0
      set hold 0.0
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
      lappend clock_lines $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set crpr $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> value]} {
      set hold $value
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^] (\S+) \((fake\S+)\)} $line -> time pin master]} {
      set endpoint $pin
      set arrival $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      if {[llength $clock_lines] != 2} {
        error "$file: path to $endpoint without two clock arrivals"
      }
      lassign $clock_lines launch capture
      dict set paths $endpoint [list $launch $capture $crpr $hold [expr {$arrival - $launch}] $slack]
    }
  }
  close $channel
  if {[dict size $paths] == 0} {
    error "no SRAM paths in $file"
  }
  return $paths
}

proc median {values} {
  return [quantile [lsort -real $values] 0.5]
}

foreach view {unrepaired extracted} {
  set rows [dict create]
  dict for {endpoint path} [read_full_paths $study/$view.sram_in_hold_ff.rpt] {
    dict lappend rows [endpoint_class $endpoint fake] $path
  }
  say ""
  say "SRAM input hold at FF, $view view (ps, medians but the worst slack)"
  say [format "%-14s %6s %8s %8s %8s %8s %8s %8s %8s %8s" class pins launch capture skew crpr hold data "worst" "need 20"]
  foreach class {"SRAM address" "SRAM data" "SRAM enable"} {
    set launch {}
    set capture {}
    set skew {}
    set crpr {}
    set hold {}
    set data {}
    set slack {}
    foreach path [dict get $rows $class] {
      lassign $path l c r h d x
      lappend launch $l
      lappend capture $c
      lappend skew [expr {$c - $l}]
      lappend crpr $r
      lappend hold $h
      lappend data $d
      lappend slack $x
    }
    set worst [lindex [lsort -real $slack] 0]
    say [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $class [llength $slack] \
      [median $launch] [median $capture] [median $skew] [median $crpr] [median $hold] [median $data] \
      $worst [expr {max(0.0, 20.0 - $worst)}]]
    if {$view eq "unrepaired"} {
      foreach margin {0 10 20} {
        set shifts {}
        foreach share {0.5 0.9 0.99 1.0} {
          set under [quantile [lsort -real $slack] [expr {1.0 - $share}]]
          lappend shifts [format "%.0f%% %.1f" [expr {100 * $share}] [expr {max(0.0, $margin - $under)}]]
        }
        say "  earlier SRAM clock (ps) that brings a share of the pins to $margin ps: [join $shifts {, }]"
      }
    }
  }
}

# setup on both sides of the SRAMs at SS, on extracted wires
foreach {file title} {sram_in_setup_ss "SRAM input paths" sram_read_setup_ss "SRAM read paths"} {
  set slacks [read_endpoints $study/extracted.$file.rpt]
  set by_class [dict create]
  dict for {endpoint entry} $slacks {
    lassign $entry master slack
    if {$file eq "sram_in_setup_ss"} {
      dict lappend by_class [endpoint_class $endpoint $master] $slack
    } else {
      dict lappend by_class all $slack
    }
  }
  dict for {class values} $by_class {
    set sorted [lsort -real $values]
    say [format "Setup at SS, %s, %s: worst %.1f ps, 1%% %.1f ps, %d endpoints" $title $class \
      [lindex $sorted 0] [quantile $sorted 0.01] [llength $sorted]]
  }
}
set read_hold [lsort -real -index 1 [dict values [read_endpoints $study/extracted.sram_read_hold_ff.rpt]]]
say [format "Hold at FF, SRAM read paths: worst %.1f ps" [lindex $read_hold 0 1]]
close $output
