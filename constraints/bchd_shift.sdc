# bchd scan shift, times in ps and loads in fF

set shift_period 10000
set setup_uncertainty 35
set hold_uncertainty 8

# The tester drives both clocks, which reach our pins on separate branches as in functional mode, so paths
# between them carry the same allowance for skew at the boundary.
set boundary_skew 20

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name s_axil_aclk -period $shift_period [get_ports s_axil_aclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {$setup_uncertainty + $boundary_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {$hold_uncertainty + $boundary_skew}]
}

# Test ports held in shift
# The scan flops take SI, every clock gate is open and the memories are disabled.
set_case_analysis 1 [get_ports scan_en]
# The shift mode holds test_mode at 1 as well; with scan_en at 1 it changes no path that this mode times.
set_case_analysis 1 [get_ports test_mode]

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

set port_share [expr {0.3 * $shift_period}]

# clk: streams, reset and the core chains
set core [at_mean_arrival clk]
set core_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready rst_n scan_en
  test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $port_share $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $port_share $core_out
set_output_delay {*}$core -min 0 $core_out

# s_axil_aclk: register interface, interrupt, reset and the register chain (chain 7)
set register [at_mean_arrival s_axil_aclk]
set register_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready s_axil_aresetn scan_in[7]}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq scan_out[7]}]
set_input_delay {*}$register -max $port_share $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max $port_share $register_out
set_output_delay {*}$register -min 0 $register_out
