source [file join [file dirname [info script]] settings.tcl]
open_stage 1_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap positions
# Anchored straps come first: pairs over each buffer macro column, three in
# the middle columns, and a narrow pair at every rail end that a stack must
# tie. The regular straps fill the rest, VSS first, the nets alternating.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set columns {}
foreach inst [macros_of $buffer_master] {
  set box [$inst getBBox]
  set column [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {$column ni $columns} {
    lappend columns $column
  }
}
set columns [lsort -real -index 0 $columns]

# anchors: net, centre, width
set anchors {}
foreach column $columns {
  lassign $column left right
  set width [expr {$right - $left}]
  if {[lsearch -exact $buffer_columns_three_pairs [lsearch -exact $columns $column]] >= 0} {
    for {set strap 0} {$strap < 6} {incr strap} {
      lappend anchors [list [expr {$strap % 2 ? "VSS" : "VDD"}] [expr {$left + (2 * $strap + 1) * $width / 12.0}] $strap_width_m7]
    }
  } else {
    foreach share {0.25 0.75} {
      set centre [expr {$left + $share * $width}]
      lappend anchors [list VDD [expr {$centre - $m7_pair_spacing / 2.0}] $strap_width_m7]
      lappend anchors [list VSS [expr {$centre + $m7_pair_spacing / 2.0}] $strap_width_m7]
    }
  }
}

# Rail ends at the core's west and east edges and at each macro's back side,
# the side without pins, where a back faces rows.
set rail_ends [list [list $core_left 1] [list $core_right -1]]
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo_x}] [expr {[$box xMax] / double($dbu) + $macro_halo_x}] \
      [expr {[$box yMin] / double($dbu) - $macro_halo_y}] [expr {[$box yMax] / double($dbu) + $macro_halo_y}]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins_x [[$iterm getBBox] xCenter]
    }
  }
  set pins_east [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x]) > [$box xCenter]}]
  if {$pins_east} {
    set end [list [expr {[$box xMin] / double($dbu) - $macro_halo_x}] -1]
  } else {
    set end [list [expr {[$box xMax] / double($dbu) + $macro_halo_x}] 1]
  }
  # a back that faces another macro's halo has no rows
  set probe [expr {[lindex $end 0] + [lindex $end 1] * $rail_end_outer}]
  set y [expr {[$box yCenter] / double($dbu)}]
  set faces_rows 1
  foreach other $halo_boxes {
    lassign $other left right bottom top
    if {$probe > $left && $probe < $right && $y > $bottom && $y < $top} {
      set faces_rows 0
    }
  }
  if {$faces_rows && [lsearch -exact $rail_ends $end] < 0} {
    lappend rail_ends $end
  }
}
foreach end $rail_ends {
  lassign $end x direction
  lappend anchors [list VSS [expr {$x + $direction * $rail_end_inner}] $rail_end_strap_width]
  lappend anchors [list VDD [expr {$x + $direction * $rail_end_outer}] $rail_end_strap_width]
}
set anchored [llength $anchors]

# regular straps
# The buffer macros and the logic in their channels draw most of the
# current, so the straps between the first and last column, widened by
# $dense_margin, are closer than elsewhere, and those in the east strip,
# where the drop is least, are further apart. The west strip, with the link
# inputs and their clock gates, is dense too.
set dense_left [expr {[lindex [lindex $columns 0] 0] - $m7_dense_west_margin}]
set dense_right [expr {[lindex [lindex $columns end] 1] + $dense_margin}]
# Each regular strap takes the net opposite to its west neighbour's, so that
# the nets alternate across the anchors too. The first is VSS.
set regular {}
for {set x [expr {$core_left + $m7_first_offset}]} {$x + $strap_width_m7 / 2.0 < $core_right} {set x [expr {$x + $step}]} {
  if {$x >= $dense_left && $x <= $dense_right} {
    set pitch $m7_dense_pitch
  } elseif {$x >= [lindex $m7_east_span 0] && $x <= [lindex $m7_east_span 1]} {
    set pitch $m7_east_pitch
  } else {
    set pitch $strap_pitch_m7
  }
  set step [expr {$pitch / 2.0}]
  set clear 1
  foreach anchor $anchors {
    lassign $anchor anchor_net anchor_x anchor_width
    if {abs($x - $anchor_x) < ($strap_width_m7 + $anchor_width) / 2.0 + $m7_strap_gap} {
      set clear 0
    }
  }
  if {$clear} {
    lappend regular [list {} $x $strap_width_m7]
  }
}
set m7_straps {}
set west_net VDD
foreach strap [lsort -real -index 1 [concat $anchors $regular]] {
  lassign $strap net x width
  if {$net eq ""} {
    set net [expr {$west_net eq "VSS" ? "VDD" : "VSS"}]
  }
  lappend m7_straps [list $net $x $width]
  set west_net $net
}
puts "M7 straps: [llength $m7_straps], $anchored of them anchored ([llength $rail_ends] rail-end pairs)"

# rails and M7 straps
# V6 cuts at the default pitch break the deck's cut spacing, so every stack
# through V6 takes the wider cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
foreach strap $m7_straps {
  lassign $strap net x width
  add_pdn_stripe -grid core -layer M7 -width $width -pitch $strap_pitch_m7 -number_of_straps 1 \
    -offset [expr {$x - $core_left}] -nets $net -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch $via_cut_pitch

# macro supply pins on M4
# M6 straps lie over the M4 supply pins of their own net and M5 straps tie
# them together, so that each pin is fed along its length and not only
# where an M7 strap crosses it.
define_pdn_grid -name macros -macro -voltage_domains CORE -grid_over_boundary \
  -cells [list $buffer_master $table_master] -halo [list $macro_halo_x $macro_grid_halo_y]
add_pdn_stripe -grid macros -layer M6 -width $macro_strap_width_m6 -pitch $macro_strap_pitch_m6 \
  -offset $macro_first_vss_pin -spacing [expr {$macro_pin_pitch / 2.0 - $macro_strap_width_m6}] -starts_with GROUND
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width_m5 -pitch $macro_strap_pitch_m5 \
  -offset [expr {$macro_strap_pitch_m5 / 4.0}] -spacing [expr {$macro_strap_pitch_m5 / 2.0 - $macro_strap_width_m5}]
add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch $via_cut_pitch
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch $via_cut_pitch
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $via_cut_pitch
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch $via_cut_pitch

pdngen

# first VDD rail above the core edge, from the bottom row and the cells' pins
set bottom_row [lindex [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] 0]
set tap [[ord::get_db] findMaster $tap_master]
set vdd_pin [[$tap findMTerm VDD] getBBox]
set vdd_at_top [expr {([$vdd_pin yMin] + [$vdd_pin yMax]) / 2 > [$tap getHeight] / 2}]
if {[$bottom_row getOrient] in {MX R180}} {
  set vdd_at_top [expr {!$vdd_at_top}]
}
set first_vdd_rail [expr {[$core_box yMin] / double($dbu) + ($vdd_at_top ? 1 : 2) * $row_height}]

# M5 patches of the macro stacks
# The deck forbids M5 shapes whose width across the layer is an even multiple
# of the 24 nm minimum, below 481 nm. The grid builder draws such patches over
# some macro pins, so each one gets a cover 24 nm wider.
set m5 [[[ord::get_db] getTech] findLayer M5]
set m5_patches 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      set width [expr {[$box xMax] - [$box xMin]}]
      if {$width < round(0.481 * $dbu) && $width % round(0.048 * $dbu) == 0} {
        set grow [expr {round(0.012 * $dbu)}]
        odb::dbSBox_create $swire $m5 [expr {[$box xMin] - $grow}] [$box yMin] [expr {[$box xMax] + $grow}] [$box yMax] STRIPE
        incr m5_patches
      }
    }
  }
}
puts "M5 patches widened: $m5_patches"

# M6 straps on rails of their own net
# Drawn here rather than by the grid builder, which wants an M6 via on every
# rail once M6 joins the rail grid and stops on the rails without a strap.
# Each strap lies over an M1 to M7 stack wherever it crosses an M7 strap of
# its net, and joins it there. The straps stop at the macro halos, where the
# macro stacks bring both nets up through M6. They lie closer over the rows of
# the buffer macros, as the M7 straps do over their columns.
set m6 [[[ord::get_db] getTech] findLayer M6]
set die [$block getDieArea]
set half_width [expr {round($strap_width_m6 * $dbu / 2.0)}]
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list \
      [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box xMax] + round($macro_halo_x * $dbu)}] \
      [expr {[$box yMin] - round($macro_halo_y * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
  }
}
set macro_spans [lsort -integer -index 0 $macro_spans]
set buffer_spans {}
foreach inst [macros_of $buffer_master] {
  set box [$inst getBBox]
  lappend buffer_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set strap_count 0
set rows_top [expr {[lindex [lindex [lsort -real -index 3 $buffer_spans] end] 3] + $dense_margin}]
set rows_bottom [expr {[lindex [lindex [lsort -real -index 2 $buffer_spans] 0] 2] - $dense_margin}]
set strap_rows {}
for {set y $first_vdd_rail} {$y * $dbu < [$core_box yMax]} {set y [expr {$y + $pitch}]} {
  set pitch [expr {$y >= $rows_bottom && $y <= $rows_top ? $m6_dense_pitch : $strap_pitch_m6}]
  lappend strap_rows [list VDD $y] [list VSS [expr {$y + $pitch / 2.0}]]
}
foreach row $strap_rows {
  lassign $row net_name y
  if {$y * $dbu >= [$core_box yMax]} {
    continue
  }
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set low [expr {round($y * $dbu) - $half_width}]
  set high [expr {round($y * $dbu) + $half_width}]
  set x [$die xMin]
  foreach span $macro_spans {
    lassign $span left right bottom top
    if {$bottom < $high && $top > $low} {
      if {$left > $x} {
        odb::dbSBox_create $swire $m6 $x $low $left $high STRIPE
      }
      set x [expr {max($x, $right)}]
    }
  }
  odb::dbSBox_create $swire $m6 $x $low [$die xMax] $high STRIPE
  incr strap_count
}
puts [format "M6 straps: %d, first VDD strap at %.3f um" $strap_count $first_vdd_rail]

# pin escapes
# The stacks on the rail ends beside a macro's pins would block the pins'
# wires on M2 to M6, so they go. The rails there are fed along the rail
# from the next stack, and a V6 stays where an M6 strap of its net meets
# the M7 strap.
set removed 0
set escapes {}
foreach zone [pin_side_zones] {
  lassign $zone x0 y0 x1 y1 side
  set clear [expr {round($pin_side_stack_clearance * $dbu)}]
  lappend escapes [expr {$side eq "east" ? [list $x0 $y0 [expr {$x0 + $clear}] $y1] : [list [expr {$x1 - $clear}] $y0 $x1 $y1]}]
}
set v6 [[[ord::get_db] getTech] findLayer V6]
set piece_margin [expr {round(0.3 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDY] == 2 * $half_width} {
        lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # the grid builder's short pieces of metal between the cuts of a stack
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] in {M2 M3 M4 M5 M6} && !([$box getTechLayer] eq $m6 && [$box getDY] == 2 * $half_width)} {
          foreach escape $escapes {
            lassign $escape left bottom right top
            if {[$box xMin] >= $left - $piece_margin && [$box xMax] <= $right + $piece_margin
                && [$box yMin] > $bottom && [$box yMax] < $top} {
              odb::dbSBox_destroy $box
              incr removed
              break
            }
          }
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set inside 0
      foreach escape $escapes {
        lassign $escape left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        continue
      }
      set keep 0
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $v6} {
          foreach strap $m6_straps {
            lassign $strap left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
              set keep 1
            }
          }
        }
      }
      if {!$keep} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Stack vias and pieces removed from pin escapes: $removed"

# every supply joined
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
