# Next-state cones of one design, cut at every register, as an AIG in JSON.
# Reads POINTS_SIDE (rtl or netlist), POINTS_TOP, POINTS_PARAMS, POINTS_FILES,
# POINTS_LIBS, POINTS_MACRO_LIBS, POINTS_PREFIX and POINTS_OUT from the environment.

yosys -import

set side $::env(POINTS_SIDE)
set libs $::env(POINTS_LIBS)
set seq_libs [lsearch -all -inline $libs *_SEQ_*]

# cells and macros
read_liberty -lib {*}$seq_libs {*}$::env(POINTS_MACRO_LIBS)
read_liberty -overwrite -ignore_miss_func {*}$libs

# design
if {$side eq "rtl"} {
    set params {}
    foreach param $::env(POINTS_PARAMS) { lappend params -G $param }
    read_slang --top $::env(POINTS_TOP) {*}$params --ignore-assertions --ignore-timing -Irtl {*}$::env(POINTS_FILES)
} else {
    read_verilog {*}$::env(POINTS_FILES)
}
hierarchy -top $::env(POINTS_TOP)

# flatten to gates
yosys proc
if {$side eq "rtl"} {
    # Only the register's own name stays public, so that it, and not a port
    # of another instance that it feeds, names the register after flatten.
    setattr -set points_register 1 t:\$*dff* %co1:+\[Q\] w:* %i
    flatten
    yosys rename -hide w:* a:points_register %d x:* %d
} else {
    flatten
}
memory_collect
memory_map
opt_clean
techmap
dffunmap
setundef -zero
opt_clean
splitnets -driver

# Every register becomes an input (NAME.q) and an output (NAME.d); only the
# outputs under the prefix stay, so that the rest of the design drops away.
expose -evert-dff
delete -port o:* o:$::env(POINTS_PREFIX)* %d
opt_clean
aigmap
opt_clean
write_json $::env(POINTS_OUT)
