# bchd functional mode, times in ps and loads in fF

set clk_period 1176
set register_period [expr {2 * $clk_period}]
set setup_uncertainty 35
set hold_uncertainty 8

# The controller divides s_axil_aclk from clk, and the two reach our pins on separate branches. We allow this
# much skew between the clk and s_axil_aclk pins and charge it to paths between the two clocks only, because
# the block's timing model cannot show these internal paths to the top.
set boundary_skew 20

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name s_axil_aclk -period $register_period -waveform [list 0 $clk_period] [get_ports s_axil_aclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {$setup_uncertainty + $boundary_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {$hold_uncertainty + $boundary_skew}]
}

# Scan shift is off in this mode, so scan_en is held at 0: the scan flops take D, the clock gates follow their
# enables and the memories their access enables. test_mode is timed with the input stream's budget below,
# because it may change while codewords land and the interface fixes the outcome to the cycle.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 200 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they carry a wider derate at every corner.
foreach macro {fakeram7_256x34 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# clk: input stream
set core [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 470 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# clk: output stream
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 645 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 645 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# clk: reset and test ports
set core_share [expr {0.4 * $clk_period}]
set core_control [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $core_share $core_control
set_input_delay {*}$core -min 0 $core_control
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $core_share $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# s_axil_aclk: register interface, its reset and the interrupt
set register [at_mean_arrival s_axil_aclk]
set bus_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready s_axil_aresetn}]
set bus_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$register -max 1060 $bus_in
set_input_delay {*}$register -min 0 $bus_in
set_output_delay {*}$register -max 1060 $bus_out
set_output_delay {*}$register -min 0 $bus_out

# s_axil_aclk: the register chain's scan ports (chain 7 holds the s_axil_aclk flops)
set register_share [expr {0.4 * $register_period}]
set_input_delay {*}$register -max $register_share [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max $register_share [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]
