# mfe_tile functional mode (ps, fF)

# core clock
set core_period 909
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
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

# test mode off
# Scan is shifted only in the shift mode, and test_mode selects the reset
# synchronizer bypass, which functional operation never uses.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# input links
set_input_delay {*}$core_outside -max 410 [get_ports {rx_valid* rx_sop* rx_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rx_valid* rx_sop* rx_data*}]
set_output_delay {*}$core_outside -max 455 [get_ports rx_credit*]
set_output_delay {*}$core_outside -min 0 [get_ports rx_credit*]

# output links
set_output_delay {*}$core_outside -max 455 [get_ports {tx_valid* tx_sop* tx_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_valid* tx_sop* tx_data*}]
set_input_delay {*}$core_outside -max 410 [get_ports tx_credit*]
set_input_delay {*}$core_outside -min 0 [get_ports tx_credit*]

# core reset and core scan chains
set core_port_delay [expr {0.4 * $core_period}]
set core_input_names core_rst_n
set core_output_names {}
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

# register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# tile strap and ring scan chain
set ring_port_delay [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_port_delay [get_ports {tile_id* scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {tile_id* scan_in[16]}]
set_output_delay {*}$ring_outside -max $ring_port_delay [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# test controls, read in both domains
set_input_delay {*}$core_outside -max $core_port_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ring_outside -max $ring_port_delay -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports {scan_en test_mode}]

# ring to core crossing
# The two clocks are asynchronous. Each crossing is bounded to one core period
# in place of a clock group, so that layout keeps the wires short, and its hold
# check is dropped because the receiving side does not sample on a fixed edge.
# ring_request enters the first stage of the register block's synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_ring_node.ring_request$*}] -to [get_cells {u_regs.u_request_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_ring_node.ring_request$*}] -to [get_cells {u_regs.u_request_sync.first_stage*}]
# The request frame is held from before ring_request rises until after the core
# acknowledges, so it is stable two core edges before the core can read it.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_ring_node.ring_request_frame*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_ring_node.ring_request_frame*}] -to [get_clocks core_clk]

# core to ring crossing
# core_ack and the core's synchronized reset enter only the first stages of the
# ring node's synchronizers. The bound starts at those two flops, as in the
# shift mode. With test_mode held low the reset pin reaches the ring node only
# through the synchronizer's flops.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_regs.core_ack$* u_core_reset_sync.fourth_stage*}] -to [get_cells {u_ring_node.u_ack_sync.first_stage* u_ring_node.u_core_reset_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_regs.core_ack$* u_core_reset_sync.fourth_stage*}] -to [get_cells {u_ring_node.u_ack_sync.first_stage* u_ring_node.u_core_reset_sync.first_stage*}]
# The response is held from before core_ack rises until after the request falls,
# and the ring node loads it only once the synchronized acknowledge is high.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_regs.core_response_*}] -to [get_cells {u_ring_node.response_status* u_ring_node.response_data*}]
set_false_path -hold -from [get_cells {u_regs.core_response_*}] -to [get_cells {u_ring_node.response_status* u_ring_node.response_data*}]
