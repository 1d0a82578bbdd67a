# ============================================================================
# rxbb_func.sdc
# Functional mode constraints of rxbb
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 8.333 [get_ports clk_core]

# clk_cfg is divided from the clk_core source by the chip, with its rising
# edges on every other clk_core rising edge, so both clocks are timed together
# and the paths between them are ordinary single-cycle paths. Its period is
# written as exactly twice clk_core's, so the timer finds their common period
# and pairs the right edges.
create_clock -name clk_cfg -period 16.666 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The chip delivers clk_cfg within 150 ps of clk_core at the ports, so that
# tolerance is added to the uncertainty between the two clocks, both ways.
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

# Scan enable and scan mode are tied low by the chip in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# West edge, ADC
set_input_delay  {*}$core_arrival -max 3.3  [get_ports {adc_energy[*] adc_valid}]
set_input_delay  {*}$core_arrival -min 0.0  [get_ports {adc_energy[*] adc_valid}]
set_output_delay {*}$core_arrival -max 3.3  [get_ports {adc_phase[*]}]
set_output_delay {*}$core_arrival -min 0.0  [get_ports {adc_phase[*]}]

# East edge, decisions, trigger and report stream
set_output_delay {*}$core_arrival -max 3.75 [get_ports {dec_bit dec_valid tx_trigger rpt_data[*] rpt_valid}]
set_output_delay {*}$core_arrival -min 0.0  [get_ports {dec_bit dec_valid tx_trigger rpt_data[*] rpt_valid}]
set_input_delay  {*}$core_arrival -max 3.75 [get_ports rpt_ready]
set_input_delay  {*}$core_arrival -min 0.0  [get_ports rpt_ready]

# North edge, AXI4-Lite and interrupt
set axi_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_input_delay  {*}$cfg_arrival -max 8.3 $axi_inputs
set_input_delay  {*}$cfg_arrival -min 0.0 $axi_inputs
set_output_delay {*}$cfg_arrival -max 8.3 $axi_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $axi_outputs

# South edge, scan data, idle in this mode and held to 40% of the period
set_input_delay  {*}$core_arrival -max 3.334 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_arrival -min 0.0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$cfg_arrival  -max 6.667 [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_arrival  -min 0.0   [get_ports {scan_in[8]}]
set_output_delay {*}$core_arrival -max 3.334 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -min 0.0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$cfg_arrival  -max 6.667 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_arrival  -min 0.0   [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each raw reset reaches only its domain's synchronizer, which samples it as
# data. The bound keeps the port-to-first-stage delay within one period, and
# hold is meaningless for an input with no phase relation to the clock. The
# zero input delay only gives the port a clock, so that it is not reported
# as unconstrained; the bound is what limits it.
set_input_delay  -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay  -clock clk_cfg  0.0 [get_ports rst_cfg_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
