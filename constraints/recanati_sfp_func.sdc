# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan enable low, so every scan flop and clock gate works on its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Both SRAM macros come with a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {net_* ring_* scan_*}]
set_load 10 [get_ports svc_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# NETWORK PORTS, WEST EDGE
set net_inputs [get_ports {net_rx_tvalid net_rx_tdata* net_rx_tkeep* net_rx_tlast net_tx_tready}]
set net_outputs [get_ports {net_rx_tready net_tx_tvalid net_tx_tdata* net_tx_tkeep* net_tx_tlast}]
set_input_delay {*}$core_outside -max 400 $net_inputs
set_input_delay {*}$core_outside -min 0 $net_inputs
set_output_delay {*}$core_outside -max 400 $net_outputs
set_output_delay {*}$core_outside -min 0 $net_outputs

# SERVICE PORTS, EAST EDGE
set svc_inputs [get_ports {svc_rx_tvalid svc_rx_tdata* svc_rx_tkeep* svc_rx_tlast svc_rx_tuser* svc_tx_tready}]
set svc_outputs [get_ports {svc_rx_tready svc_tx_tvalid svc_tx_tdata* svc_tx_tkeep* svc_tx_tlast svc_tx_tuser*}]
set_input_delay {*}$core_outside -max 500 $svc_inputs
set_input_delay {*}$core_outside -min 0 $svc_inputs
set_output_delay {*}$core_outside -max 500 $svc_outputs
set_output_delay {*}$core_outside -min 0 $svc_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# Chain 15 shifts on ring_clk and chains 0 to 14 on core_clk, each port at 40% of its clock's period.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both reset pins are asynchronous and enter through a two-flop synchronizer in their own clock. The zero input delay only
# gives the timer a start point; the bound keeps the pin-to-first-stage wire short, and there is no hold relation.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CROSSINGS
# The ring request enters core_clk and the acknowledge enters ring_clk, each through a two-flop synchronizer. The bound
# keeps launch to first stage within one core_clk period, and the two clocks have no phase relation for hold.
set handshake_first_stages [get_cells {*u_regs.u_request_sync.sync_meta* *u_ring_node.u_sync.sync_meta[1]*}]
set_max_delay 1000 -ignore_clock_latency -to $handshake_first_stages
set_false_path -hold -to $handshake_first_stages

# Write, address and write data stay stable in ring_clk while the request is up, and the core samples them only after
# its synchronized request. Status and read data stay stable in core_clk until the synchronized acknowledge has been
# seen in ring_clk. Each is bounded like the request, so it settles before the synchronized strobe.
set ring_held [get_cells {*u_ring_node.request_write* *u_ring_node.request_fields* *u_ring_node.request_data*}]
set core_held [get_cells {*u_regs.status* *u_regs.read_data*}]
set_max_delay 1000 -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
set_false_path -hold -from $ring_held -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
set_false_path -hold -from $core_held -to [get_clocks ring_clk]

# The core reset state (cache ready) enters ring_clk through a two-flop synchronizer, with the same bound and reason.
set reset_state_first_stage [get_cells {*u_ring_node.u_sync.sync_meta[0]*}]
set_max_delay 1000 -ignore_clock_latency -to $reset_state_first_stage
set_false_path -hold -to $reset_state_first_stage
