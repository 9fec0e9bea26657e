source [file join [file dirname [info script]] settings.tcl]
open_stage_corners 9_repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clock wires on M5 and up
set_wire_rc -clock -layer M5
set clock_min_layer M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# SRAM clock gates off the tree
# Each SRAM clock pin has a clock gate of its own. The tree builder would
# put them at the leaves, and the SRAMs would then be clocked after the
# registers that drive them, so the gates join the tree afterwards.
set core_clock_net [get_nets -of_objects [get_ports core_clk]]
set sram_gates {}
foreach pin [get_pins -of_objects $core_clock_net -filter "direction == input"] {
  set gate [get_cells -of_objects $pin]
  set gated [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  if {$gated eq ""} {
    continue
  }
  foreach load [get_pins -of_objects $gated -filter "direction == input"] {
    set load_inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
    if {[[$load_inst getMaster] isBlock]} {
      dict set sram_gates [get_full_name $gate] [list [get_full_name $pin] $load_inst [get_property $load lib_pin_name]]
    }
  }
}
dict for {gate entry} $sram_gates {
  disconnect_pin [get_full_name $core_clock_net] [lindex $entry 0]
}
puts "SRAM clock gates held apart: [dict size $sram_gates]"

# register and clock gate sinks
set sinks {}
foreach pin [get_pins -of_objects $core_clock_net -filter "direction == input"] {
  set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  lappend sinks [list [get_full_name $pin] [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
foreach sink $sinks {
  disconnect_pin [get_full_name $core_clock_net] [lindex $sink 0]
}

proc clock_buffer {name master x y input_net} {
  make_instance $name $master
  place_inst -name $name -location [list $x $y] -status PLACED
  make_net ${name}_out
  connect_pin $input_net $name/A
  connect_pin ${name}_out $name/Y
  return ${name}_out
}

# trunk, south-west entry to the core centre
# SLVT is allowed on these few buffers to keep the insertion delay short.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set centre_buffer BUFx24_ASAP7_75t_SL
set trunk_step 200.0
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [expr {[$port_box xCenter] / double($dbu)}]
set entry_y [expr {[$core yMin] / double($dbu) + 1.0}]
set trunk_length [expr {abs($centre_x - $entry_x) + abs($centre_y - $entry_y)}]
set trunk_buffers [expr {int(ceil($trunk_length / $trunk_step))}]
set net [get_full_name $core_clock_net]
set trunk_nets {}
for {set step 0} {$step <= $trunk_buffers} {incr step} {
  set share [expr {double($step) / $trunk_buffers}]
  set x [expr {$entry_x + $share * ($centre_x - $entry_x)}]
  set y [expr {$entry_y + $share * ($centre_y - $entry_y)}]
  set master [expr {$step == $trunk_buffers ? $centre_buffer : $trunk_buffer}]
  set net [clock_buffer clock_trunk_$step $master $x $y $net]
  lappend trunk_nets $net
}

# H-tree from the centre to the quadrant taps
# A second level of sixteen taps left the builder 64 ps of skew between
# unevenly loaded taps, against 12 ps with four.
set tree_buffer BUFx16f_ASAP7_75t_SL
set quarter_x [expr {[$core dx] / 4.0 / $dbu}]
set quarter_y [expr {[$core dy] / 4.0 / $dbu}]
# A tap that falls beside a macro moves along x, away from it, since the
# rails there end at the halo without a supply stack near the tap.
set tap_clearance 6.0
set taps {}
foreach {side_x side_y} {-1 -1 1 -1 -1 1 1 1} {
  set x [expr {$centre_x + $side_x * $quarter_x}]
  set y [expr {$centre_y + $side_y * $quarter_y}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - $macro_halo_x - $tap_clearance}]
    set right [expr {[$box xMax] / double($dbu) + $macro_halo_x + $tap_clearance}]
    set bottom [expr {[$box yMin] / double($dbu) - $macro_halo_y}]
    set top [expr {[$box yMax] / double($dbu) + $macro_halo_y}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set x [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  lappend taps [list [clock_buffer clock_h1_[llength $taps] $tree_buffer $x $y $net] $x $y]
}

# each sink to its nearest tap
proc nearest_tap {taps x y} {
  set best {}
  set best_distance 1e30
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $tap_net
      set best_distance $distance
    }
  }
  return $best
}
foreach sink $sinks {
  lassign $sink pin x y
  connect_pin [nearest_tap $taps $x $y] $pin
}
set tap_nets {}
foreach tap $taps {
  set tap_net [lindex $tap 0]
  lappend tap_nets $tap_net
  puts "Tap $tap_net: [llength [get_pins -of_objects [get_nets $tap_net] -filter {direction == input}]] sinks"
}

# trunk and H-tree at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
detailed_placement

# leaf trees, gated branches and the ring clock
# The trunk and H-tree are held while the builder grows the clusters under
# each tap and balances the gated branches against the rest. The pin's net
# is held too, since the entry buffer already drives the trunk.
set held_cells [get_cells {clock_trunk_* clock_h*}]
set held_nets [concat [get_nets $trunk_nets] [list $core_clock_net]]
set_dont_touch $held_nets
set_dont_touch $held_cells
set leaf_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $leaf_buffers -root_buf BUFx12f_ASAP7_75t_L -apply_ndr none \
  {*}[cts_skew_options $clock_max_skew]
unset_dont_touch $held_nets
unset_dont_touch $held_cells
foreach tap_net $tap_nets {
  if {[llength [get_pins -of_objects [get_nets $tap_net] -filter "direction == input"]] == 0} {
    error "tap $tap_net lost its loads"
  }
}

# input register clock gates one level up the tree
# The link inputs' min delay counts from the tree's mean arrival, and the
# registers behind each link's input clock gate came 20 to 26 ps after it,
# so each rx_data bit needed about 40 ps of delay at FF. Fed from the net
# above its leaf, each gate clocks them one buffer earlier.
set raised 0
foreach inst [$block getInsts] {
  if {![string match $early_clock_gates [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "[$inst getName] is not on a buffered leaf"
  }
  set parent [[$driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  incr raised
}
puts "Input register clock gates fed one level up: $raised"

# gates of back-to-back registers on one leaf
# Each read stream shifts read_word into high_hold and beat with no logic
# between, behind two clock gates. Fed from one leaf net, the two gated
# branches differ only below the gates.
set paired 0
foreach {leader follower} $paired_clock_gates {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *$follower $name]} {
      continue
    }
    set partner [$block findInst "[string range $name 0 end-[string length $follower]]$leader"]
    if {$partner eq "NULL"} {
      error "$name has no $leader beside it"
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$partner findITerm CLK] getNet]
    incr paired
  }
}
puts "Clock gates moved to their partner's leaf: $paired"

# ungated leaf nets under the taps
proc leaf_nets {net_name} {
  set leaves {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      set leaves [concat $leaves [leaf_nets [get_full_name $output]]]
    } elseif {[get_property $pin is_register_clock] && $net_name ni $leaves} {
      lappend leaves $net_name
    }
  }
  return $leaves
}
set leaves {}
foreach tap_net $tap_nets {
  foreach net [leaf_nets $tap_net] {
    set driver [$block findInst [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]]]
    lappend leaves [list $net [expr {[[$driver getBBox] xCenter] / double($dbu)}] [expr {[[$driver getBBox] yCenter] / double($dbu)}]]
  }
}
puts "Ungated leaf nets: [llength $leaves]"

# SRAM clock gates on the H-tree taps
# Each gate is placed beside its SRAM clock pin, just past the pin side's
# keep-off, and sized up to drive the pin. The gates of each quadrant share
# one buffer beside the quadrant's tap. The SRAMs are then clocked ahead of
# the registers that drive their inputs, which need 50 ps of hold, while
# their inputs have setup to spare. With the buffer at the gates' centre,
# its input came up to 13 ps after the tap's output, as the tree builder
# loaded and routed the tap net, and one quadrant's SRAMs came 11 ps after
# the registers' mean. Fed from the H-tree ahead of the taps, they came up to
# 75 ps before the latest register, beyond the 80 ps of skew with the tree's
# own.
set sram_groups {}
dict for {gate entry} $sram_gates {
  lassign $entry clock_pin macro_inst macro_pin
  set box [[$macro_inst findITerm $macro_pin] getBBox]
  set pin_x [expr {[$box xCenter] / double($dbu)}]
  set pin_y [expr {[$box yCenter] / double($dbu)}]
  set side [expr {[$macro_inst getOrient] eq "MY" ? 1.0 : -1.0}]
  set gate_x [expr {$pin_x + $side * ($macro_halo_x + $pin_side_keepoff + 1.0)}]
  set gate_inst [$block findInst $gate]
  replace_cell $gate $sram_gate_master
  $gate_inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $gate_inst setPlacementStatus PLACED
  dict lappend sram_groups [nearest_tap $taps $pin_x $pin_y] [list $clock_pin $gate_x $pin_y]
}
dict for {tap members} $sram_groups {
  set tap_box [[$block findInst [string map {_out {}} $tap]] getBBox]
  set x [expr {[$tap_box xMax] / double($dbu) + 1.0}]
  set y [expr {[$tap_box yMin] / double($dbu)}]
  set net [clock_buffer clock_sram_[string map {_out {}} $tap] $sram_group_buffer $x $y $tap]
  foreach member $members {
    connect_pin $net [lindex $member 0]
  }
  puts "SRAM clock buffer on $tap: [llength $members] gates"
}
detailed_placement

# scan chains by clock leaf
# Now that the tree is built, each chain is stitched again so that
# consecutive flops share a leaf net wherever they can, and a shift hop
# sees only its leaf's own skew. The chains keep their strips and their
# direction, north along the strip's west half and south along its east
# half, and a leaf is split only where a strip ends.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc mean_point {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [centre_of $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Flops of one leaf in a short walk from the point where the chain arrives
proc walk_leaf {flops x y} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[centre_of $flop]]
  }
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend ordered $flop
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# A leaf below a clock gate comes 20 ps or more after the tree's mean
# arrival, from which the scan inputs' minimum delay counts.
proc gated_leaf {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Leaves of a strip: (leaf, flops) pairs, in the strip's walk
proc walk_strip {segments start_x start_y} {
  set located {}
  set total 0
  foreach segment $segments {
    lappend located [list $segment {*}[mean_point [lindex $segment 1]]]
    incr total [llength [lindex $segment 1]]
  }
  set west {}
  set east {}
  set count 0
  foreach entry [lsort -real -index 1 $located] {
    if {$count < $total / 2} {
      lappend west $entry
    } else {
      lappend east $entry
    }
    incr count [llength [lindex $entry 0 1]]
  }
  # The chain starts on the southmost ungated leaf of the west half.
  set west [lsort -real -index 2 $west]
  set index 0
  foreach entry $west {
    if {![gated_leaf [lindex $entry 0 0]]} {
      set west [linsert [lreplace $west $index $index] 0 $entry]
      break
    }
    incr index
  }
  set x $start_x
  set y $start_y
  set ordered {}
  foreach entry [concat $west [lsort -real -decreasing -index 2 $east]] {
    set flops [walk_leaf [lindex $entry 0 1] $x $y]
    lassign [centre_of [lindex $flops end]] x y
    set ordered [concat $ordered $flops]
  }
  return $ordered
}

# Leaves in strips west to east, cut at exact chain lengths
proc leaf_strips {flops strips} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set located {}
  dict for {leaf members} $leaves {
    lappend located [list $leaf $members [lindex [mean_point $members] 0]]
  }
  set total [llength $flops]
  set result {}
  set strip 0
  set segments {}
  set taken 0
  foreach entry [lsort -real -index 2 $located] {
    lassign $entry leaf members
    # a leaf that crosses the strip's end is split by x
    set members [lmap item [lsort -integer -index 1 [lmap flop $members {list $flop [lindex [centre_of $flop] 0]}]] {lindex $item 0}]
    while {[llength $members] > 0} {
      set end [expr {($strip + 1) * $total / $strips}]
      set room [expr {$end - $taken}]
      set part [lrange $members 0 [expr {$room - 1}]]
      set members [lrange $members $room end]
      lappend segments [list $leaf $part]
      incr taken [llength $part]
      if {$taken == $end} {
        lappend result $segments
        set segments {}
        incr strip
      }
    }
  }
  if {[llength $segments] > 0} {
    lappend result $segments
  }
  return [list [dict size $leaves] $result]
}

proc restitch {chain flops} {
  global synchronizer_first_stage
  set block [ord::get_db_block]

  # A synchronizer's first stage may go anywhere but last.
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $synchronizer_first_stage [[lindex $flops $last] getName]]} {
      break
    }
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set hops 0
  set length 0
  set previous_leaf ""
  set previous_point [centre_of [lindex $flops 0]]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
    }
    set previous [$output getNet]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops
    }
    set previous_leaf $leaf
    set point [centre_of $flop]
    set length [expr {$length + abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
    set previous_point $point
  }
  set gate [$block findInst "scan_out_gate_$chain"]
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $previous
  set last_box [[lindex $flops end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  puts [format "Chain %d: %d flops, from %s to %s, %d hops between leaves, %.0f um between flops" \
    $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName] $hops \
    [expr {$length / double([$block getDefUnits])}]]
  return $hops
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_prefix}* [[$inst getMaster] getName]]} {
    continue
  }
  switch -- [clock_port_of [[$inst findITerm CLK] getNet]] {
    core_clk {lappend core_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {error "[$inst getName] has no clock from a clock port"}
  }
}
set inputs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend inputs [list $chain [[lindex [$pin getBoxes] 0] xMin]]
}
lassign [leaf_strips $core_flops $core_chains] core_leaves strips
set hops 0
foreach entry [lsort -integer -index 1 $inputs] segments $strips {
  set start [mean_point [lmap segment $segments {lindex $segment 1 0}]]
  set start [list [lindex $start 0] [$core yMin]]
  incr hops [restitch [lindex $entry 0] [walk_strip $segments {*}$start]]
}
lassign [leaf_strips $ring_flops 1] ring_leaves strips
incr hops [restitch $ring_chain [walk_strip [lindex $strips 0] [lindex [mean_point $ring_flops] 0] [$core yMin]]]
puts "Scan: [expr {[llength $core_flops] + [llength $ring_flops]}] flops on $core_leaves core and $ring_leaves ring leaves, $hops hops between leaves"

# Buffers that only fed a scan input before, and so drive nothing now
set removed 0
for {set round 0} {$round < 8} {incr round} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "Buffers left without loads by the new order, removed: $removed"

# spare flops stay as they are from here on
set spare_flops 0
foreach inst $core_flops {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
foreach inst $ring_flops {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Spare flops on the tree and held: $spare_flops"

# clock buffers between a VDD and a VSS strap
# A clock buffer or SRAM clock gate draws tens of times the current of a
# logic cell, and the M1 rails are the grid's most resistive layer, so each
# one is centred between neighbouring M7 straps of the two nets, where the
# rails meet their stacks.
set m7 [[[ord::get_db] getTech] findLayer M7]
set strap_centres {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
        lappend strap_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] $net_name]
      }
    }
  }
}
set strap_centres [lsort -integer -index 0 -unique $strap_centres]
set midpoints {}
foreach left [lrange $strap_centres 0 end-1] right [lrange $strap_centres 1 end] {
  if {[lindex $left 1] ne [lindex $right 1]} {
    lappend midpoints [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
  }
}
set site [expr {round($site_width * $dbu)}]
set clock_cells [lmap gate [dict keys $sram_gates] {$block findInst $gate}]
foreach inst [$block getInsts] {
  if {[string match {clock_*} [$inst getName]] || [string match {clkbuf_*} [$inst getName]]} {
    lappend clock_cells $inst
  }
}
# The nearest midpoint is taken that keeps the cell off the pin-side zones.
set zones [pin_side_zones]
set moved 0
foreach inst $clock_cells {
  set box [$inst getBBox]
  set centre [$box xCenter]
  set best ""
  foreach midpoint [lsort -command [list apply {{centre a b} {expr {abs($a - $centre) < abs($b - $centre) ? -1 : 1}}} $centre] $midpoints] {
    set x [expr {[$core xMin] + round(($midpoint - [$box getDX] / 2 - [$core xMin]) / double($site)) * $site}]
    set clear 1
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {$x + [$box getDX] > $x0 && $x < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best $x
      break
    }
  }
  $inst setLocation $best [$box yMin]
  incr moved
}
puts "Clock buffers and SRAM clock gates centred between supply straps: $moved"
legalize_clear_of_pin_sides

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock core_clk -corner ss
report_corner_slack

# a buffer at every port
# Each switching port must meet a buffer before any logic, and the clock
# ports already have the tree's. Ports under case analysis get one too. A
# slew repair's buffer counts only beside the pin: one 93 um away left
# release 1.2's scan_in[9] with a long unbuffered pin net, which the chip's
# driver sees and the constraints' driver hides.
set port_buffer BUFx4f_ASAP7_75t_L
set port_buffer_reach [expr {round(5.0 * $dbu)}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {core_clk ring_clk}} {
    continue
  }
  set net [get_nets -of_objects [get_ports $name]]
  set pins [get_pins -of_objects $net]
  if {[llength $pins] == 1 && [string match BUF* [get_property [get_cells -of_objects $pins] ref_name]]} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set cell_box [[$block findInst [get_full_name [get_cells -of_objects $pins]]] getBBox]
    if {abs([$pin_box xCenter] - [$cell_box xCenter]) + abs([$pin_box yCenter] - [$cell_box yCenter]) < $port_buffer_reach} {
      continue
    }
  }
  insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "Port buffers added: $port_buffers"
legalize_clear_of_pin_sides

# setup and hold at both corners
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $cts_hold_margin
legalize_clear_of_pin_sides
check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# timing after the tree
report_clock_latency -clock core_clk -corner ss
report_clock_latency -clock ring_clk -corner ss
report_corner_slack
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area

save_stage 10_cts
