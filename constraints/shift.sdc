# DBS scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
# Both clocks shift at 20 MHz with rising edges aligned, timed together.
create_clock -name ctrl_clk -period 50.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Open the clock gates and bypass the reset synchronizers for scan test.
set_case_analysis 1 [get_ports test_mode]
# Hold the scan flip-flops on their scan data input.
set_case_analysis 1 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]

# Core clock ports
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready bist_req bist_sel[*] bist_port bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*] core_rst_n test_mode scan_en}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast bist_ack bist_dout[*]}]
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Control clock ports
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready ctrl_rst_n}]
set_input_delay {*}$ctrl -max 20.0 $control_inputs
set_input_delay {*}$ctrl -min 0.0 $control_inputs
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_output_delay {*}$ctrl -max 20.0 $control_outputs
set_output_delay {*}$ctrl -min 0.0 $control_outputs

# Scan chains
# Chains are split by clock domain when they are stitched, so each scan port
# is budgeted against both clocks.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 20.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_input_delay {*}$ctrl -max 20.0 -add_delay $scan_inputs
set_input_delay {*}$ctrl -min 0.0 -add_delay $scan_inputs
set_output_delay {*}$core -max 20.0 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
set_output_delay {*}$ctrl -max 20.0 -add_delay $scan_outputs
set_output_delay {*}$ctrl -min 0.0 -add_delay $scan_outputs
