source [file join [file dirname [info script]] settings.tcl]
open_stage 5_gpl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# keep-out boxes: macros with their halos, pin-side zones, core edges
# A group needs two rows of about 3 um, so each box grows by half of that.
set group_half_x [expr {round(2.0 * $dbu)}]
set group_half_y [expr {round(1.0 * $dbu)}]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x - $group_half_x}] [expr {[$box yMin] - $halo_y - $group_half_y}] \
      [expr {[$box xMax] + $halo_x + $group_half_x}] [expr {[$box yMax] + $halo_y + $group_half_y}]]
  }
}
foreach zone [pin_side_zones] {
  lassign $zone x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $group_half_x}] [expr {$y0 - $group_half_y}] \
    [expr {$x1 + $group_half_x}] [expr {$y1 + $group_half_y}]]
}
set edge [expr {round($spare_edge_clearance * $dbu)}]
set inner [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
  [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]

proc blocked {x y} {
  global keepouts inner
  lassign $inner ix0 iy0 ix1 iy1
  if {$x < $ix0 || $x > $ix1 || $y < $iy0 || $y > $iy1} {
    return 1
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Nearest free point to a grid point that falls in a keep-out: the edges of
# the boxes around it are tried, nearest first.
proc free_point {x y} {
  global keepouts inner
  if {![blocked $x $y]} {
    return [list $x $y]
  }
  set candidates {}
  foreach box [concat $keepouts [list $inner]] {
    lassign $box x0 y0 x1 y1
    foreach point [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                     [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
      lassign $point px py
      set px [expr {min(max($px, [lindex $inner 0]), [lindex $inner 2])}]
      set py [expr {min(max($py, [lindex $inner 1]), [lindex $inner 3])}]
      if {![blocked $px $py]} {
        lappend candidates [list [expr {hypot($px - $x, $py - $y)}] $px $py]
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "no free point near [expr {$x / double([[ord::get_db_block] getDefUnits])}] [expr {$y / double([[ord::get_db_block] getDefUnits])}]"
  }
  return [lrange [lindex [lsort -real -index 0 $candidates] 0] 1 2]
}

# group centres on the grid
set pitch_x [expr {[$core dx] / double($spare_columns)}]
set pitch_y [expr {[$core dy] / double($spare_rows)}]
set groups {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lappend groups [list $column $row {*}[free_point $x $y]]
  }
}

# The two groups nearest the ring node take ring_clk flops.
set ring_x 0.0
set ring_y 0.0
set ring_cells 0
foreach inst [$block getInsts] {
  if {[string match u_ring_node.* [$inst getName]]} {
    set box [$inst getBBox]
    set ring_x [expr {$ring_x + [$box xCenter]}]
    set ring_y [expr {$ring_y + [$box yCenter]}]
    incr ring_cells
  }
}
if {$ring_cells == 0} {
  error "no ring node cells"
}
set ring_x [expr {$ring_x / $ring_cells}]
set ring_y [expr {$ring_y / $ring_cells}]
set by_distance {}
foreach group $groups {
  lassign $group column row x y
  lappend by_distance [list "${column}_$row" [expr {hypot($x - $ring_x, $y - $ring_y)}]]
}
set ring_groups [lmap entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$spare_ring_groups - 1}]] {lindex $entry 0}]
puts [format "Ring node centre %.1f %.1f um, ring groups %s" [expr {$ring_x / $dbu}] [expr {$ring_y / $dbu}] $ring_groups]

# the groups
# Gates sit in two rows around the group centre, and detailed placement
# legalizes them with the rest. Their outputs stay open and every input,
# the flop's D too, takes the group's tie-low cell.
set site [expr {round($site_width * $dbu)}]
set height [expr {round($row_height * $dbu)}]
set scan_enable [$block findNet scan_en]
set clock_nets [dict create core [[$block findBTerm core_clk] getNet] ring [[$block findBTerm ring_clk] getNet]]
set added 0
foreach group $groups {
  lassign $group column row x y
  set prefix "spare_${column}_$row"
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set x_start [expr {[$core xMin] + round(($x - $group_half_x + $group_half_x / 4 - [$core xMin]) / double($site)) * $site}]
  set y_start [expr {[$core yMin] + round(($y - [$core yMin]) / double($height)) * $height}]
  set line_x [list $x_start $x_start]
  foreach {kind master line} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    if {$inst eq "NULL"} {
      error "cannot create ${prefix}_$kind"
    }
    $inst setLocation [lindex $line_x $line] [expr {$y_start + $line * $height}]
    $inst setPlacementStatus PLACED
    lset line_x $line [expr {[lindex $line_x $line] + [[$inst getMaster] getWidth]}]
    incr added
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      if {$kind eq "tielo"} {
        $iterm connect $tie_net
      } elseif {$kind eq "flop"} {
        switch -- $pin {
          D {$iterm connect $tie_net}
          SE {$iterm connect $scan_enable}
          CLK {$iterm connect [dict get $clock_nets [expr {"${column}_$row" in $ring_groups ? "ring" : "core"}]]}
          QN {$iterm connect [odb::dbNet_create $block ${prefix}_flop_qn]}
          SI {}
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    # Until the chains are stitched, the flop's scan input takes its own QN.
    if {$kind eq "flop"} {
      [$inst findITerm SI] connect [$block findNet ${prefix}_flop_qn]
    } else {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  puts [format "Spare group %s at %.2f %.2f um%s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {"${column}_$row" in $ring_groups ? ", ring_clk flop" : ""}]]
}
puts "Spare cells added: $added in [llength $groups] groups"
global_connect
check_supply_pins

save_stage 6_spares
