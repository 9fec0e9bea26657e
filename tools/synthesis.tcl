# gatesyn synthesis of mfe_tile: gatesyn tools/synthesis.tcl DESC_DEPTH OUT_DIR THREADS SDC RTL_FILES..

lassign $argv desc_depth out_dir threads sdc_file
set rtl_files [lrange $argv 4 end]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# libraries, slow corner
# LVT comes first and gives the units. The SLVT set has no sequential file, so
# flops and clock gates are LVT. The RVT buffers are read only for the ports'
# driving cell and are barred below. The macros come last.
read_liberty [list \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeram_256x64.lib]

read_lef [list \
  build/tech/tech7.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $platform/lef/fakeram_256x64.lef]
source build/tech/rc7.tcl

# barred cells
# DFFHQx4 and the low-edge flops and latches have no scan twin, and layout swaps
# in the scan flops. DFFASRHQNx1 stays free for the two reset synchronizers,
# which keep their asynchronous clear off the chains. Clock gates are not
# barred because the RTL places its own and no gating is inferred. The small xp
# and x1p cells are barred as in the platform, for pin access.
set_dont_use [list \
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* \
  SDF*_ASAP7_75t_* \
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* \
  *_ASAP7_75t_R]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
set_reset_inputs {core_rst_n ring_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top mfe_tile -parameter DESC_DEPTH=$desc_depth $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/mfe_tile.v
write_cell_counts -netlist $out_dir/mfe_tile.v -top mfe_tile $out_dir/mfe_tile.counts

report_results
report_wns -digits 1
report_tns -digits 1
report_checks -path_count 5 -digits 1
report_design_area
