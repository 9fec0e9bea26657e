# Hold slack at FF of every endpoint, from a DEF with its SPEF, as the flow's
# own timing reads it. Inputs come from the environment (HOLD_DEF, HOLD_SPEF,
# HOLD_LEFS, HOLD_LIBS at SS, HOLD_SDC) and the report goes to HOLD_REPORT.

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# design at the fast corner
foreach lef [required HOLD_LEFS] {
  read_lef $lef
}
foreach lib [required HOLD_LIBS] {
  regsub {_SS_} $lib {_FF_} fast_lib
  read_liberty $fast_lib
}
read_def [required HOLD_DEF]
set ::clock_tree_built 1
read_sdc [required HOLD_SDC]
set_propagated_clock [all_clocks]
read_spef [required HOLD_SPEF]

# every endpoint once, in ns
report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -no_line_splits -digits 5 > [required HOLD_REPORT]
puts "PASS: hold endpoints written to $::env(HOLD_REPORT)"
