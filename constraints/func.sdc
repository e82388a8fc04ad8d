# DBS functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
# The control clock is divided from core_clk outside the block with rising
# edges aligned, so both are timed together as synchronous clocks.
create_clock -name ctrl_clk -period 17.39 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Add the allowed skew between the two clock pins to paths between the clocks.
# The chip's separate branches to the pins may differ by up to 0.3 ns, which
# the block's timing models cannot show at the top.
foreach {launch capture} {core_clk ctrl_clk ctrl_clk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup 0.56
  set_clock_uncertainty -from $launch -to $capture -hold 0.35
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan test off, so that clock gates and reset synchronizers run as in use.
set_case_analysis 0 [get_ports test_mode]
# Hold the scan flip-flops on their functional data input.
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]

# Input stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core -max 3.5 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# Map stream
set_input_delay {*}$core -max 4.35 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set map_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 4.35 $map_outputs
set_output_delay {*}$core -min 0.0 $map_outputs

# Memory test
set bist_inputs [get_ports {bist_req bist_sel[*] bist_port bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set_input_delay {*}$core -max 4.35 $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set bist_outputs [get_ports {bist_ack bist_dout[*]}]
set_output_delay {*}$core -max 4.35 $bist_outputs
set_output_delay {*}$core -min 0.0 $bist_outputs

# Control registers
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}$ctrl -max 7.8 $control_inputs
set_input_delay {*}$ctrl -min 0.0 $control_inputs
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_output_delay {*}$ctrl -max 7.8 $control_outputs
set_output_delay {*}$ctrl -min 0.0 $control_outputs

# Interrupt
set_output_delay {*}$ctrl -max 4.35 [get_ports irq]
set_output_delay {*}$ctrl -min 0.0 [get_ports irq]

# Resets
set_input_delay {*}$core -max 4.35 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ctrl -max 4.35 [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl -min 0.0 [get_ports ctrl_rst_n]

# Test controls
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 4.35 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs

# Scan chains
# Chains are split by clock domain when they are stitched, so each scan port
# is budgeted against both clocks.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 4.35 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_input_delay {*}$ctrl -max 4.35 -add_delay $scan_inputs
set_input_delay {*}$ctrl -min 0.0 -add_delay $scan_inputs
set_output_delay {*}$core -max 4.35 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
set_output_delay {*}$ctrl -max 4.35 -add_delay $scan_outputs
set_output_delay {*}$ctrl -min 0.0 -add_delay $scan_outputs

# Blend loop
# Report the lanes' one-cycle read-modify-write on its own: the result and
# history registers feed the result register through the forwarding select
# and the saturating adds. Synthesis names the result register after the
# write-data port that it drives (wr_data).
set blend_sources [get_cells {u_map_tiles.g_lanes.u_lane*.wr_data* u_map_tiles.g_lanes.u_lane*.history*_data*}]
set blend_results [get_cells {u_map_tiles.g_lanes.u_lane*.wr_data*}]
group_path -name blend_loop -from $blend_sources -to $blend_results
