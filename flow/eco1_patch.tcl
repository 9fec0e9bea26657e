source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
set ::clock_tree_built 1
open_eco_start $::env(ECO_START)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [cell_states]
set start_pins [net_pins]
write_start_cells $start_cells $results/eco1_start_cells.txt

# the start's timing on its extracted wires
read_extracted $results/eco1_start.spef
report_eco_slack start
report_hold_endpoints start $start_cells

# fillers out, kept for the finish stage
set fillers [open $results/eco1_fillers.txt w]
set filler_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    puts $fillers "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    odb::dbInst_destroy $inst
    incr filler_count
  }
}
close $fillers
puts "ECO: $filler_count fillers taken out"
global_route -start_incremental

# netlist edits
proc patch_net {kind name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {$kind eq "routed"} {
    error "no net $name in the start database"
  }
  return [odb::dbNet_create $block $name]
}

set channel [open $::env(ECO_PATCH)]
set edits [split [read $channel] "\n"]
close $channel
set added {}
set new_flops {}
set removed {}
foreach line $edits {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell {
      set inst [odb::dbInst_create $block [$db findMaster [lindex $words 2]] [lindex $words 1]]
      lappend added $inst
    }
    flop {
      lassign $words - name master output
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      [$inst findITerm QN] connect [patch_net new $output]
      [$inst findITerm SE] connect [$block findNet scan_en]
      lappend added $inst
      lappend new_flops $inst
    }
    pin {
      lassign $words - name pin kind net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO patch names no instance $name"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [patch_net $kind $net_name]
    }
    clock {
      lassign $words - name net_name
      [[$block findInst $name] findITerm CLK] connect [patch_net routed $net_name]
    }
    remove {
      lappend removed [lindex $words 1]
    }
  }
}

# dead cones out, then the nets that they leave empty
set emptied {}
foreach name $removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend emptied [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $added] cells added ([llength $new_flops] flops), [llength $removed] removed"

# new cells near their connections
# Each new cell starts at the mean place of the cells that it connects to,
# new ones included, over a few rounds, and is then legalized with every
# start cell locked.
set core [$block getCoreArea]
foreach inst $added {
  $inst setLocation [$core xCenter] [$core yCenter]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [llength [$net getITerms]] < 40} {
          set box [[$other getInst] getBBox]
          lappend xs [$box xCenter]
          lappend ys [$box yCenter]
        }
      }
    }
    if {$xs ne {}} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
set locked [lock_start_cells $start_cells]
legalize_new_cells
unlock_cells $locked
check_placement -verbose
global_connect
check_supply_pins

# new flops into the core chains
stitch_new_flops $new_flops

# new and changed nets routed
reroute [changed_nets $start_cells $start_pins] eco1_patch

save_stage eco1_patch
