# Static IR drop of the supply nets at the chip's feed points
#
# Each instance draws the power of a table (instance, cell, then total watts
# in the last column, as the sign-off's power report writes it), and a macro
# master named in IR_MACRO_MW draws that figure instead. The drop is solved
# with the layer resistances of the flow's RC file at the supply voltage.

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set def_file [require IR_DEF]
set power_file [require IR_POWER]
set points_file [require IR_POINTS]
set rc_file [require IR_RC]
set out_dir [require IR_OUT]
set volts [require IR_VOLTS]
set limit_pct [require IR_LIMIT_PCT]
set macro_mw [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : ""}]
file mkdir $out_dir

foreach lef [require IR_LEFS] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# sheet and cut resistance from the RC file
# The RC file gives ohms per micron at each layer's minimum width, in kilohms.
set channel [open $rc_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name per_um]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$per_um * 1000.0 * [$layer getWidth] / double($dbu)}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name per_cut]} {
    [$tech findLayer $name] setResistance [expr {$per_cut * 1000.0}]
  }
}
close $channel

# Layers named in IR_IDEAL_LAYERS lose their resistance, to show what each
# part of the grid adds to the drop.
if {[info exists ::env(IR_IDEAL_LAYERS)]} {
  foreach name $::env(IR_IDEAL_LAYERS) {
    [$tech findLayer $name] setResistance 1e-6
  }
}

# instance power
# master=MW replaces a macro's power from the table, master+=MW adds to it,
# as the sign-off does with its macro figure.
set overrides [dict create]
set additions [dict create]
foreach entry $macro_mw {
  if {[regexp {^([^+=]+)\+=([0-9.eE+-]+)$} $entry -> master mw]} {
    dict set additions $master [expr {$mw / 1000.0}]
  } elseif {[regexp {^([^+=]+)=([0-9.eE+-]+)$} $entry -> master mw]} {
    dict set overrides $master [expr {$mw / 1000.0}]
  } else {
    puts "FAIL: cannot read the macro power '$entry'"
    exit 1
  }
}
set powers [dict create]
set channel [open $power_file]
gets $channel header
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] < 3 || ![string is double -strict [lindex $fields end]]} {
    puts "FAIL: $power_file line $line_number: cannot read '$line'"
    exit 1
  }
  dict set powers [lindex $fields 0] [lindex $fields end]
}
close $channel

set total 0.0
set macro_total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $overrides $master]} {
    set watts [dict get $overrides $master]
    set macro_total [expr {$macro_total + $watts}]
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    if {[dict exists $additions $master]} {
      set watts [expr {$watts + [dict get $additions $master]}]
      set macro_total [expr {$macro_total + $watts}]
    }
  } else {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr missing
    }
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
# A table from another run of the same layout may lack a few repair cells
# (IR_MISSING_OK is their most); they then draw nothing.
set missing_ok [expr {[info exists ::env(IR_MISSING_OK)] ? $::env(IR_MISSING_OK) : 0}]
if {$missing > $missing_ok} {
  puts "FAIL: $missing instances have no power in $power_file"
  exit 1
} elseif {$missing > 0} {
  puts "Note: $missing instances have no power in $power_file and draw nothing"
}
puts [format "Power: %.2f mW, of which %.2f mW set for macros" [expr {$total * 1e3}] [expr {$macro_total * 1e3}]]

# feed points
# The solver feeds a net over its pins, so the block's own supply pins
# become wires and each feed point becomes a pin 0.544 um square.
set points [dict create]
set channel [open $points_file]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 4} {
    puts "FAIL: $points_file: cannot read '$line'"
    exit 1
  }
  lassign $line net layer x y
  dict lappend points $net [list $layer $x $y]
}
close $channel

set half [expr {round(0.272 * $dbu)}]
set failed 0
foreach net_name {VDD VSS} {
  if {![dict exists $points $net_name]} {
    puts "FAIL: no feed points for $net_name"
    exit 1
  }
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  # A point on a strap narrower than the pin is clipped to the strap, as
  # the sign-off clips its sources; a pin that overhangs reads low.
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $points $net_name] {
    lassign $point layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set left [expr {$cx - $half}]
    set right [expr {$cx + $half}]
    foreach strap $straps {
      lassign $strap strap_layer x0 y0 x1 y1
      if {$strap_layer eq $layer && $cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        set left [expr {max($left, $x0)}]
        set right [expr {min($right, $x1)}]
      }
    }
    odb::dbBox_create $pin [$tech findLayer $layer] $left [expr {$cy - $half}] $right [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
}

foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0.0}]
}
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv -em_outfile $out_dir/$net_name.current.csv -enable_em

  # worst terminal
  set channel [open $out_dir/$net_name.voltage.csv]
  gets $channel header
  set worst 0.0
  set where ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $channel
  if {$where eq ""} {
    puts "FAIL: $net_name: no voltages in $out_dir/$net_name.voltage.csv"
    exit 1
  }
  set pct [expr {100.0 * $worst / $volts}]
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s drop %s: %.3f%% (%.1f mV, at most %s%%) at %s" $verdict $net_name $pct [expr {$worst * 1e3}] $limit_pct $where]
}
exit [expr {$failed > 0}]
