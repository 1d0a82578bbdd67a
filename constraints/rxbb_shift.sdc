# ============================================================================
# rxbb_shift.sdc
# Scan shift mode constraints of rxbb
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester shifts both domains at 25 MHz from one source, in phase.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg  -period 40.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_clock_uncertainty -setup 0.40 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.40 -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_clock_uncertainty -hold  0.20 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.20 -from [get_clocks clk_cfg]  -to [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every flop takes its scan input, clock gates are forced open and the
# reset synchronizers are bypassed, so the tester owns the resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs

set_load 0.010 [get_ports {adc_phase[*] dec_bit dec_valid tx_trigger rpt_data[*] rpt_valid}]
set_load 0.020 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_load 0.020 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set cfg_arrival  [at_mean_arrival clk_cfg]

# South edge, scan chains: eight on clk_core, the last on clk_cfg
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max 10.0 $core_scan_in
set_input_delay  {*}$core_arrival -min 0.0  $core_scan_in
set_output_delay {*}$core_arrival -max 10.0 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0  $core_scan_out
set_input_delay  {*}$cfg_arrival  -max 10.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_arrival  -min 0.0  [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_arrival  -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_arrival  -min 0.0  [get_ports {scan_out[8]}]

# Functional ports, held to 40% of the shift period
set core_inputs  [get_ports {adc_energy[*] adc_valid rpt_ready}]
set core_outputs [get_ports {adc_phase[*] dec_bit dec_valid tx_trigger rpt_data[*] rpt_valid}]
set cfg_inputs   [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set cfg_outputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_input_delay  {*}$core_arrival -max 16.0 $core_inputs
set_input_delay  {*}$core_arrival -min 0.0  $core_inputs
set_output_delay {*}$core_arrival -max 16.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0  $core_outputs
set_input_delay  {*}$cfg_arrival  -max 16.0 $cfg_inputs
set_input_delay  {*}$cfg_arrival  -min 0.0  $cfg_inputs
set_output_delay {*}$cfg_arrival  -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_arrival  -min 0.0  $cfg_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# In shift the resets reach every flop through the synchronizer bypass. The
# tester holds them steady while shifting, so they keep a bound and no hold.
# The zero input delay only gives the port a clock.
set_input_delay  -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay  -clock clk_cfg  0.0 [get_ports rst_cfg_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
