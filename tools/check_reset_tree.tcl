# Flops cleared by a reset pin may drive only the next flop of their own
# synchronizer. Anything else sees the clear at an unknown point of the cycle.
source [file join [file dirname [info script]] .. flow settings.tcl]

set top $::env(RESET_TREE_TOP)
set reset_ports $::env(RESET_TREE_PORTS)

foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $::env(RESET_TREE_NETLIST)
link_design $top

# flops whose clear or set the reset pins reach, through buffers too
set cleared {}
foreach endpoint [get_fanout -from [get_ports $reset_ports] -endpoints_only -flat] {
  if {[regexp {/(RESETN|SETN)$} [get_full_name $endpoint]]} {
    lappend cleared [regsub {/[^/]*$} [get_full_name $endpoint] {}]
  }
}
set cleared [lsort -unique $cleared]
if {[llength $cleared] == 0} {
  puts "RESET TREE FAIL: no flop cleared or set from $reset_ports"
  exit 1
}

# what their outputs reach
set failures 0
foreach name $cleared {
  set prefix [regsub {\.[^.]*$} $name {}]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set endpoints [get_fanout -from $outputs -endpoints_only -flat]
  set reached 0
  foreach endpoint $endpoints {
    set pin_name [get_full_name $endpoint]
    incr reached
    if {![string match "$prefix.*/D" $pin_name]} {
      incr failures
      if {$failures <= 10} {
        puts "  $name reaches $pin_name"
      }
    }
  }
  puts [format "%-45s %6d endpoints" $name $reached]
  if {$reached == 0} {
    puts "  $name reaches no flop"
    incr failures
  }
}

if {$failures > 0} {
  puts "RESET TREE FAIL: $failures endpoints outside the synchronizers"
  exit 1
}
puts "RESET TREE PASS: [llength $cleared] cleared flops reach only their own synchronizers"
