# LEF abstract of the tile against its netlist, the frozen outline and the supply bumps

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
  if {![file exists $::env($name)]} {
    puts "FAIL inputs: $::env($name) does not exist"
    exit 1
  }
  return $::env($name)
}

set faults 0
proc fault {kind text} {
  puts "FAIL $kind: $text"
  incr ::faults
}

set die_width 211.68
set die_height 152.28
# Bumps lie on a 20 x 40 um grid centred on the die, VDD and VSS alternating
# along each row and from row to row. Each feeds the nearest M7 strap of its net.
set bump_pitch_x 20.0
set bump_pitch_y 40.0
set supply_layer M7
set pin_edges {
  {^rx_} W {^tx_} E {^(ring_|tile_id)} N {^(core_clk|core_rst_n|scan_|test_mode)} S
}

# read back
read_lef [required VIEW_TECH_LEF]
read_lef [required VIEW_LEF]
set master [[ord::get_db] findMaster mfe_tile]
if {$master eq "NULL"} {
  puts "FAIL inputs: no macro mfe_tile in $::env(VIEW_LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# outline
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fault size "$width x $height um, frozen outline $die_width x $die_height um"
}

# netlist ports
set netlist [open [required VIEW_NETLIST]]
set head [read $netlist 1000000]
close $netlist
set ports {}
foreach {line kind msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $head] {
  if {$msb eq ""} {
    dict set ports $name $kind
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $kind
    }
  }
}
if {[dict size $ports] == 0} {
  puts "FAIL inputs: no port declarations in $::env(VIEW_NETLIST)"
  exit 1
}

# signal pins: name, direction, edge and layer
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supply_pins $name $mterm
    continue
  }
  incr signal_pins
  if {![dict exists $ports $name]} {
    fault pins "$name is in the LEF, not in the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $ports $name]} {
    fault direction "$name is [string toupper $direction] in the LEF, [dict get $ports $name] in the netlist"
  }
  dict unset ports $name
  set edge ""
  foreach {pattern side} $pin_edges {
    if {[regexp $pattern $name]} {
      set edge $side
      break
    }
  }
  set layer [dict get {W M4 E M4 N M5 S M5 {} {}} $edge]
  set placed 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set on_edge [dict get [list \
        W [expr {[$box xMin] == 0}] E [expr {[$box xMax] == [$master getWidth]}] \
        N [expr {[$box yMax] == [$master getHeight]}] S [expr {[$box yMin] == 0}] {} 0] $edge]
      if {$on_edge && [[$box getTechLayer] getName] eq $layer} {
        set placed 1
      }
    }
  }
  if {!$placed} {
    fault edge "$name has no $layer shape on the [dict get {W west E east N north S south {} unknown} $edge] edge"
  }
}
foreach name [dict keys $ports] {
  fault pins "$name is in the netlist, not in the LEF"
}

# supply pins on the M7 straps
# The straps come from the routed DEF. Each bump's point, moved to the centre of
# the nearest strap of its net, must lie on a pin shape of that net centred there.
set def [open [required VIEW_DEF]]
set text [read $def]
close $def
set start [string first "\nSPECIALNETS" $text]
set end [string first "\nEND SPECIALNETS" $text]
if {$start < 0 || $end < 0} {
  puts "FAIL inputs: no SPECIALNETS in $::env(VIEW_DEF)"
  exit 1
}
set straps {}
foreach block [lrange [split [string map [list "\n    - " "\x01"] [string range $text $start $end]] "\x01"] 1 end] {
  set net [lindex $block 0]
  if {$net ni {VDD VSS}} {
    continue
  }
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      "(?:ROUTED|NEW) $supply_layer \\d+ \\+ SHAPE STRIPE \\( (\\d+) (\\d+) \\) \\( (\\S+) (\\S+) \\)" $block] {
    if {$x1 eq "*" || $x1 == $x0} {
      dict lappend straps $net $x0
    }
  }
}
unset text
foreach net {VDD VSS} {
  if {![dict exists $straps $net]} {
    puts "FAIL inputs: no $supply_layer straps of $net in $::env(VIEW_DEF)"
    exit 1
  }
  if {![dict exists $supply_pins $net]} {
    fault supply "no $net pin"
    continue
  }
  set type [[dict get $supply_pins $net] getSigType]
  if {$type ne [dict get {VDD POWER VSS GROUND} $net]} {
    fault supply "$net pin is $type"
  }
}

# The die centre lies between bumps, so rows and columns hold even counts and
# both nets get the same number of bumps.
set columns [expr {2 * int($die_width / 2.0 / $bump_pitch_x + 0.5)}]
set rows [expr {2 * int($die_height / 2.0 / $bump_pitch_y + 0.5)}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch_x) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch_y) / 2.0}]
set bumps 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    if {![dict exists $supply_pins $net]} {
      continue
    }
    set x [expr {round(($first_x + $column * $bump_pitch_x) * $dbu)}]
    set y [expr {round(($first_y + $row * $bump_pitch_y) * $dbu)}]
    set centre [lindex [lsort -integer -command [list apply {{x a b} {
      expr {abs($a - $x) - abs($b - $x)}}} $x] [dict get $straps $net]] 0]
    set landed 0
    foreach mpin [[dict get $supply_pins $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $supply_layer
            && [$box xMin] + [$box xMax] == 2 * $centre
            && [$box yMin] <= $y && $y <= [$box yMax]} {
          set landed 1
        }
      }
    }
    incr bumps
    if {!$landed} {
      fault supply "$net bump at ([um $x], [um $y]) um has no $net pin on the $supply_layer strap at x = [um $centre] um"
    }
  }
}

# obstructions
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer]} {
    fault obstructions "none on $layer"
  }
}

puts "LEF [file tail $::env(VIEW_LEF)]: $width x $height um, $signal_pins signal pins,\
  [dict size $supply_pins] supply pins, $bumps bumps, obstructions on [lsort [dict keys $blocked]]"
if {$faults > 0} {
  puts "FAIL: $faults faults"
  exit 1
}
puts "PASS: the LEF abstract matches the netlist, the outline and the bumps"
