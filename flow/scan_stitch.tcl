source [file join [file dirname [info script]] settings.tcl]
open_stage 6_spares

set block [ord::get_db_block]

# clock port of a register, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains run north along the west half of their strip and back south along
# the east half, so that both ends meet the south edge.
proc order_strip {flops} {
  set located {}
  foreach flop $flops {
    lappend located [list $flop {*}[centre $flop]]
  }
  set by_x [lsort -integer -index 1 $located]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set ordered {}
  foreach entry [concat $north $south] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {chain flops} {
  global synchronizer_first_stage scan_out_gate_master
  set block [ord::get_db_block]

  # A synchronizer's first stage may go anywhere but last.
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $synchronizer_first_stage [[lindex $flops $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # scan output from the last flop, gated by scan_en
  # In functional mode scan_out stays low, as the RTL ties it, rather than
  # showing a flop that no reset reaches. The tie cell is removed.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  set output_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $bterm connect $output_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_master] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $output_net
  set last_box [[lindex $flops end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set others {}
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend others $iterm
      }
    }
    if {[llength $others] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts "Chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# scan flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_prefix}* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    core_clk {lappend core_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {error "[$inst getName] has no clock from a clock port"}
  }
}

# core chains in strips west to east, matched to the scan inputs' order
set located {}
foreach flop $core_flops {
  lappend located [list $flop [lindex [centre $flop] 0]]
}
set by_x {}
foreach entry [lsort -integer -index 1 $located] {
  lappend by_x [lindex $entry 0]
}
set inputs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pins [[$block findBTerm "scan_in\[$chain\]"] getBPins]
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  lappend inputs [list $chain [$box xMin]]
}
set strip 0
set total [llength $by_x]
foreach entry [lsort -integer -index 1 $inputs] {
  set first [expr {$strip * $total / $core_chains}]
  set next [expr {($strip + 1) * $total / $core_chains}]
  stitch [lindex $entry 0] [order_strip [lrange $by_x $first [expr {$next - 1}]]]
  incr strip
}

# ring chain
stitch $ring_chain [order_strip $ring_flops]

check_constraints $results/7_stitch.check_setup.rpt
save_stage 7_stitch
