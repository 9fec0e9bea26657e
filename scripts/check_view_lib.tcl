# Worst slack at each port, flat (netlist and SPEF) or of the model in a harness, for check_view_lib.py

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set side [required VIEW_SIDE]
if {$side ni {flat model}} {
  puts "FAIL: VIEW_SIDE is $side, not flat or model"
  exit 1
}

# design
foreach lib [required VIEW_LIBS] {
  read_liberty $lib
}
read_verilog [required VIEW_NETLIST]
link_design [required VIEW_TOP]

# port delays from the clock pins
# Each port keeps its clocks, edges and min/max sides, but its delay becomes 0 and
# its reference pin is dropped, because the model has no internal pins to refer to.
proc port_delay {command arguments} {
  set kept {}
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -reference_pin {
        incr i
      }
      -clock {
        incr i
        lappend kept -clock [lindex $arguments $i]
      }
      -max - -min - -rise - -fall - -clock_fall - -add_delay {
        lappend kept $word
      }
      -network_latency_included - -source_latency_included {
        puts "FAIL: $command uses $word, which the check does not model"
        exit 1
      }
      default {
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2} {
    puts "FAIL: cannot read $command $arguments"
    exit 1
  }
  if {"-add_delay" ni $kept} {
    lappend kept -add_delay
  }
  $command 0 {*}$kept [lindex $positional 1]
}

rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  port_delay sdc_set_input_delay $args
}
proc set_output_delay {args} {
  port_delay sdc_set_output_delay $args
}

# ports held by case analysis
set constant_ports {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  foreach object $objects {
    lappend ::constant_ports [get_full_name $object]
  }
  sdc_set_case_analysis $value $objects
}

# The model carries the exceptions inside the tile, and in the harness they would
# name cells that are not there. Its clock-to-output arcs are written without the
# derates, which the harness applies as the chip's timing would.
if {$side eq "model"} {
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command {}
    proc $command {args} {}
  }
}

set ::clock_tree_built 1
read_sdc [required VIEW_SDC]
if {$side eq "flat"} {
  read_spef [required VIEW_SPEF]
}

# slack at every port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set out [open [required VIEW_OUT] w]
puts $out "port,direction,setup,hold"
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  if {$name in $constant_ports} {
    set setup constant
    set hold constant
  } else {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
  }
  puts $out "$name,$direction,$setup,$hold"
  incr ports
}
close $out
puts "$side: $ports ports timed"

# paths of the ports named in VIEW_REPORT_PORTS
if {[info exists ::env(VIEW_REPORT_PORTS)]} {
  foreach name $::env(VIEW_REPORT_PORTS) {
    set port [get_ports $name]
    set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      report_checks $ends $port -path_delay $delay -format full_clock_expanded -digits 1
    }
  }
}
