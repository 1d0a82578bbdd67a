# ============================================================================
# setup.tcl
# Block settings of rxbb by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design          rxbb
set sram_masters    {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_period_ps     8333
# Lanes and profile bank adders stay whole, so that equal registers are not
# merged across them. Merged, one replace flag drove all four banks across
# the die.
set synth_keep_cost     400
set synth_keep_modules  {ram_* correlator_lane* profile_bank_adder*}
set synth_adder_map     +/choices/kogge-stone.v
set synth_driver        sg13g2_buf_4
set synth_load_ff       10
set synth_tie_high      {sg13g2_tiehi L_HI}
set synth_tie_low       {sg13g2_tielo L_LO}
set synth_buffer        {sg13g2_buf_1 A X}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, fixed at RTL freeze. After the clock tree of the frozen RTL the
# standard cells took 933,400 um2 (run exp-4), and routing repair adds about
# 1%, so the core must hold about 943,000 um2 of cells and the eight SRAMs'
# 849,302 um2 at 52%, with some room below it: 1,792,300 / 0.518 = 3.46 mm2.
# A 2:1 die of 2,664 x 1,332 um with the core 10 um inside it gives
# 2,644 x 1,312 um (3.47 mm2).
set die_width           2664.0
set die_height          1332.0
set core_margin         10.0
set site                CoreSite

# Macro keep-outs. Stacked SRAMs face their pins into a channel that also
# holds their add logic, so only a strip along each pin edge is kept free.
# Every net of a profile bank's logic leaves its channel through the mouth,
# which overflowed horizontally at 90 um (745 overflows, run exp-4).
set macro_halo          30.0
set mouth_buffer        sg13g2_buf_4
set macro_channel       120.0
set channel_keepout     10.0

# Pins by die edge, between the SRAM stacks
set pin_edges {
    left    {clk_core rst_core_n adc_*}
    right   {dec_* tx_trigger rpt_*}
    top     {clk_cfg rst_cfg_n axi_* irq}
    bottom  {scan_*}
}
set pin_layer_edge_we   Metal3
set pin_layer_edge_ns   Metal2

# Routing
set signal_layers       {Metal1 Metal5}
set track_pitch_x       0.48
set track_pitch_y       0.42

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Metal5 straps run along the rows, so each is centered between two rails
# (offset and half pitch are odd multiples of half a row) to keep the
# rails' via stacks to TopMetal1 clear of it.
set rail_width          0.44
set strap_m5_width      2.0
set strap_m5_pitch      52.92
set strap_m5_offset     13.23
set strap_tm1_width     4.0
set strap_tm1_pitch     75.6
set strap_tm1_offset    18.9
set sram_m5_width       2.0
set sram_m5_pitch       15.0
set sram_m5_offset      4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
set place_pad_sites     1
set timing_corner       slow
set test_ports          {scan_en scan_mode}

# Chains by clock domain, stitched by placement. No chain mixes clocks,
# since the list has no lockup latch.
set scan_chains         {clk_core 8 clk_cfg 1}
set repair_slew_margin  20
set repair_cap_margin   20

# Repairs hold every net to 1.0 ns of transition, under the Liberty's
# 2.5 ns. At the Liberty's limit single buf_1 cells drove about 1 mm of wire
# (200 fF) round the SRAM stacks at 1.2 to 1.6 ns, and those nets set the
# worst setup and recovery paths. At 0.75 ns placement met setup and the
# global route came within 0.1 ns, at 52.18% utilization (run exp-8).
set repair_max_transition 1.0

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

set scan_port_buffer    sg13g2_buf_2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on the tree too, so clusters are eight
# sinks at most. Clock wires are estimated on Metal4, where they are routed.
set cts_root_buffer         sg13g2_buf_8
set cts_buffers             sg13g2_buf_8
set cts_cluster_size        8
set cts_cluster_diameter    60
set cts_buffer_distance     200
set clock_wire_layer        Metal4
set clock_layers            {Metal4 Metal5}

# SRAM clocks lead their registers (specification, section 4). The fast
# corner binds: the slow lead follows at about twice the fast one.
set sram_clock_buffer       sg13g2_buf_8
set sram_repeater_distance  400
set sram_lead_fast          0.45
set sram_lead_spread        0.10

# Delay buffers sit at the clock ports, and the last one drives the wire to
# the tree's root in the middle of the die (a buf_4 gave it 0.44 ns of slew).
set clock_delay_buffer      sg13g2_buf_8

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set repair_corners          {slow fast}
set setup_margin            0.05
set hold_margin             0.05
set hold_delay_cell         sg13g2_dlygate4sd1_1
set recover_setup_margin    0.15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Metal1 is kept light, as the cell list asks, and Metal2 keeps room for
# pin access, which shortens the detailed route. Metal3 at 0.50 overflowed
# at the mouth of the south-east channel, where the SRAM grid fills Metal5.
set route_adjustments {
    Metal1  0.80
    Metal2  0.65
    Metal3  0.30
    Metal4  0.15
    Metal5  0.15
}
set route_iterations  100
set route_repair_rounds 1
set antenna_cell        sg13g2_antennanp
set antenna_iterations  5
set antenna_margin      20
set antenna_rounds      2

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only: decap cells break Metal1 spacing in this kit
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
