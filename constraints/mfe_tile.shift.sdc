# mfe_tile scan shift mode (ps, fF)

# core clock
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Ideal clocks until the tree is built; the flow sets clock_tree_built and reads
# this file again before timing repair, so that port delays follow the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# scan shift
# scan_en holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole test: it hands the reset ports straight to the
# logic, past the reset synchronizers, so the tester holds the resets off itself.
set_case_analysis 1 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core domain ports
set core_port_delay [expr {0.4 * $core_period}]
set core_input_names {rx_valid* rx_sop* rx_data* tx_credit* core_rst_n}
set core_output_names {rx_credit* tx_valid* tx_sop* tx_data*}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_input_names "scan_in\[$chain\]"
  lappend core_output_names "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_input_names]
set core_outputs [get_ports $core_output_names]
set_input_delay {*}$core_outside -max $core_port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring domain ports
set ring_port_delay [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* tile_id* scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[16]}]
set_input_delay {*}$ring_outside -max $ring_port_delay $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_port_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# test controls, read in both domains
set_input_delay {*}$core_outside -max $core_port_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ring_outside -max $ring_port_delay -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports {scan_en test_mode}]

# ring to core crossing
# The tester runs the two clocks from separate pins, so the crossings keep the
# functional bound of one core period (909 ps) and drop their hold check.
set crossing_bound 909
# ring_request enters the first stage of the register block's synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_ring_node.ring_request$*}] -to [get_cells {u_regs.u_request_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_ring_node.ring_request$*}] -to [get_cells {u_regs.u_request_sync.first_stage*}]
# The request frame is held from before ring_request rises until after the core acknowledges.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_ring_node.ring_request_frame*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_ring_node.ring_request_frame*}] -to [get_clocks core_clk]

# core to ring crossing
# core_ack and the core's synchronized reset enter only the first stages of the
# ring node's synchronizers. The bound starts at those two flops, not at the
# clock: test_mode hands core_rst_n to the same first stage, and that port path
# keeps its own input delay.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_regs.core_ack$* u_core_reset_sync.fourth_stage*}] -to [get_cells {u_ring_node.u_ack_sync.first_stage* u_ring_node.u_core_reset_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_regs.core_ack$* u_core_reset_sync.fourth_stage*}] -to [get_cells {u_ring_node.u_ack_sync.first_stage* u_ring_node.u_core_reset_sync.first_stage*}]
# The response is held from before core_ack rises until after the request falls.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_regs.core_response_*}] -to [get_cells {u_ring_node.response_status* u_ring_node.response_data*}]
set_false_path -hold -from [get_cells {u_regs.core_response_*}] -to [get_cells {u_ring_node.response_status* u_ring_node.response_data*}]
