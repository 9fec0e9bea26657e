source [file join [file dirname [info script]] settings.tcl]
# The swap replaces instances, which would drop the exceptions that name
# them, so this stage reads no constraints.
open_stage 3_taps 0

# scan flops in place of plain ones
# The scan flop has only QN, like the flop that it replaces, so the
# function is unchanged and the chains invert at every stage.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $scan_flop_pattern [$master getName]]} {
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin eq "NULL"} {
    error "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # Each SI takes its own QN until the chains are stitched by location, so
  # that no scan input is left undriven and untimed in between.
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "Scan: $swapped flops replaced by scan flops"
global_connect

save_stage 4_scan
