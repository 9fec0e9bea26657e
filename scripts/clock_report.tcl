# Insertion delay and skew of core_clk at SS, from a DEF with SPEF or estimated wires
# Inputs come from the environment (CLOCK_DEF, CLOCK_SPEF, CLOCK_LEFS, CLOCK_LIBS,
# CLOCK_SDC, CLOCK_RC), and the limits from CLOCK_INSERTION_PS and CLOCK_SKEW_PS.

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80.0}]

# design
foreach lef [required CLOCK_LEFS] {
  read_lef $lef
}
foreach lib [required CLOCK_LIBS] {
  read_liberty $lib
}
read_def [required CLOCK_DEF]
set ::clock_tree_built 1
read_sdc [required CLOCK_SDC]
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "SPEF $::env(CLOCK_SPEF)"
} else {
  source [required CLOCK_RC]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimate"
}

# every core_clk sink: registers and SRAM clock pins
set sinks 0
set macro_sinks 0
set untimed 0
set latest {}
set earliest {}
set sink_pins [get_pins -of_objects [all_registers -clock core_clk] -filter "is_register_clock"]
# An SRAM clock pin without a timing check of its own (a read clock) is no
# register clock pin, so every clocked input of a macro is added.
foreach cell [get_cells *] {
  if {![[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0 && [lsearch -exact $sink_pins $pin] < 0} {
      lappend sink_pins $pin
    }
  }
}
foreach pin $sink_pins {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e9} {
    puts "FAIL: no arrival at [get_full_name $pin]"
    incr untimed
    continue
  }
  incr sinks
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {[$master isBlock]} {
    incr macro_sinks
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}

# report
set faults $untimed
if {$sinks == 0} {
  puts "FAIL: no core_clk sink found"
  exit 1
}
if {$macro_sinks == 0} {
  puts "FAIL: no SRAM clock pin on core_clk"
  incr faults
}
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts "core_clk at SS, $wires"
puts [format "sinks %d (SRAM clock pins %d)" $sinks $macro_sinks]
puts [format "latest arrival %.1f ps at %s" [lindex $latest 0] [lindex $latest 1]]
puts [format "earliest arrival %.1f ps at %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "insertion %.1f ps, limit %.1f" $insertion $insertion_limit]
puts [format "skew %.1f ps, limit %.1f" $skew $skew_limit]
if {$insertion > $insertion_limit} {
  puts "FAIL: insertion delay over the limit"
  incr faults
}
if {$skew > $skew_limit} {
  puts "FAIL: skew over the limit"
  incr faults
}
if {$faults > 0} {
  exit 1
}
puts "PASS"
