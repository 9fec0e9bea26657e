source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage_corners 10_grt
set_propagated_clock [all_clocks]
set_thread_count 8

# V1 keep-outs around the grid's via arrays
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set v1 [[[ord::get_db] getTech] findLayer V1]
set keepout [expr {round($grid_v1_keepout * $dbu)}]
set keepouts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set cuts {}
      foreach via_box [[$box getBlockVia] getBoxes] {
        if {[$via_box getTechLayer] eq $v1} {
          lappend cuts [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
        }
      }
      if {$cuts eq {}} {
        continue
      }
      lassign [$box getViaXY] x y
      set left [tcl::mathfunc::min {*}[lmap {a b c d} $cuts {set a}]]
      set bottom [tcl::mathfunc::min {*}[lmap {a b c d} $cuts {set b}]]
      set right [tcl::mathfunc::max {*}[lmap {a b c d} $cuts {set c}]]
      set top [tcl::mathfunc::max {*}[lmap {a b c d} $cuts {set d}]]
      lappend keepouts [odb::dbObstruction_create $block $v1 \
        [expr {$x + $left - $keepout}] [expr {$y + $bottom - $keepout}] \
        [expr {$x + $right + $keepout}] [expr {$y + $top + $keepout}]]
    }
  }
}
puts "V1 keep-outs: [llength $keepouts]"

# detailed route on the global guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
detailed_route -output_drc $results/11_drt.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# The keep-outs served the router only.
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# antennas
check_antennas -report_file $results/11_drt.antenna.rpt

save_stage 11_drt
