# ==============================================================================
# ofdm_evm_shift.sdc: scan shift clocks and port budgets
# ==============================================================================

# ------------------------------------------------------------------ clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Chip integration delivers clk and aclk within 100 ps of each other at the
# pins in every mode, so paths between the two clocks, the lockup latches
# among them, carry that skew on top, as in the functional mode.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.35 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks aclk] -to [get_clocks clk]

# ------------------------------------------------------------------ test controls
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift, so no
# register is cleared in this mode.
set_case_analysis 1 [get_ports {rst_n aresetn}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival aclk]

# ------------------------------------------------------------------ port budgets
# Every port gets a quarter of the shift period.
set shift_budget [expr {0.25 * 40.0}]

set core_in {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready
             scan_en test_mode scan_in[*]}
set core_out {s_axis_tready m_axis_tdata[*] m_axis_tvalid scan_out[*]}
set_input_delay {*}$core_clock -max $shift_budget [get_ports $core_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_in]
set_output_delay {*}$core_clock -max $shift_budget [get_ports $core_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_out]

set host_in {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
             s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}
set host_out {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
              s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}
set_input_delay {*}$host_clock -max $shift_budget [get_ports $host_in]
set_input_delay {*}$host_clock -min 0.0 [get_ports $host_in]
set_output_delay {*}$host_clock -max $shift_budget [get_ports $host_out]
set_output_delay {*}$host_clock -min 0.0 [get_ports $host_out]
