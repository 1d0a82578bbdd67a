################################
Solofrana-RXBB Integration Notes
################################

========
1. Block
========

rxbb is the 802.15.4z LRP receive baseband, delivered as one flat hard block in
IHP SG13G2 on the approved cell list. With its 32 correlator lanes it held
31,726 cells at first synthesis, with eight SRAMs, and runs at 120 MHz. The
outline was fixed at RTL freeze from the measured cell area at 52%
utilization: a die of 2,664 × 1,332 um, twice as long west to east as it is
high.

The west edge faces the square-law detector and ADC, and the east edge the MAC
and the transmitter's trigger input. The north edge carries the MCU's AXI4-Lite
bus and the south edge the scan ports. The ports, registers and memory map are
given in the interface specification.

=========
2. Clocks
=========

The block has two clock inputs, listed below. Only rising edges are used.

========  =====  =======  ======  ==============
Clock     Edge   Func     Shift   Driver assumed
========  =====  =======  ======  ==============
clk_core  west   120 MHz  25 MHz  sg13g2_buf_8
clk_cfg   north  60 MHz   25 MHz  sg13g2_buf_8
========  =====  =======  ======  ==============

clk_cfg must be divided from the same source as clk_core by the chip's clock
controller. Each rising edge of clk_cfg falls on every other rising edge of
clk_core and must arrive within 150 ps of it at the block's ports. Either parity
of the clk_core edges may be used. The two clocks are timed as synchronous, and
signals between them inside the block are plain synchronous paths.

The block's SDC writes the clk_cfg period as 16.666 ns, exactly twice the 8.333
ns of clk_core, so that the timer pairs the right edges, and chip-level
constraints must do the same. It adds the 150 ps to the setup and hold
uncertainty of every path between the two clocks, in both directions. The block
builds its clk_cfg tree to its clk_core insertion delay at the crossing
registers, so the chip only has to hold the 150 ps at the ports. The insertion
delays of both trees are carried in the block's Liberty model.

In shift mode the tester drives both clocks at 25 MHz, in phase with each
other.

=========
3. Resets
=========

The reset ports are listed below. Both are asynchronous and active low, and
either may be asserted and released at any time and alone.

==========  ========  =====  =========================================================
Port        Domain    Edge   Timing
==========  ========  =====  =========================================================
rst_core_n  clk_core  west   set_max_delay 8.333 ns to the synchronizer, no hold check
rst_cfg_n   clk_cfg   north  set_max_delay 8.333 ns to the synchronizer, no hold check
==========  ========  =====  =========================================================

Each port is synchronized inside by two flops on the clock of its domain, which
sees the reset asserted and released on a clock edge, two edges after the port
changes. Both clocks must run while a reset is asserted, and each reset must be
held low for at least two clk_cfg cycles. An AXI access in progress is abandoned
by rst_cfg_n, so the MCU's AXI master must be reset together with it. What each
reset does alone is given in the interface specification, section 11.

In shift mode (scan_mode = 1) the synchronizers are bypassed and the ports drive
the resets directly. The tester holds both ports high during shift.

=================================
4. Port timing, drivers and loads
=================================

The port budgets are listed below by edge. The external delay is what the chip
may use outside the block, counted from the mean clock arrival at the block's
port registers. The internal share is what remains for the block after the
250 ps setup uncertainty.

=====  ====================================  =================  ==============  ==============  ==============  ============
Edge   Ports                                 Clock              External delay  Internal share  Driver assumed  Load assumed
=====  ====================================  =================  ==============  ==============  ==============  ============
West   adc_energy, adc_valid (in),           clk_core           3.3 ns          4.78 ns         sg13g2_buf_4    10 fF
       adc_phase (out)
East   dec_bit, dec_valid, tx_trigger,       clk_core           3.75 ns         4.33 ns         sg13g2_buf_4    10 fF
       rpt_data, rpt_valid (out), rpt_ready
       (in)
North  axi_* (in and out), irq (out)         clk_cfg            8.3 ns          8.12 ns         sg13g2_buf_4    20 fF
South  scan_en, scan_in (in), scan_out       clk_core, clk_cfg  10 ns           29.75 ns        sg13g2_buf_4    20 fF
       (out), in shift
=====  ====================================  =================  ==============  ==============  ==============  ============

Every output leaves from a flop, and the registers on port paths sit close to
the mean clock arrival. The ADC is adjacent to the west edge, which is why its
budget is the tightest. The MAC and the transmitter must take the east outputs
within 3.75 ns of the clock. An input driver weaker than sg13g2_buf_4, or an
output load above the figure in the table, must be checked at the chip level.
scan_en and scan_mode are held at 0 in functional mode.

=======
5. Scan
=======

Every flop is a scan flop with an asynchronous reset. The flops form nine
chains, shifted at 25 MHz with scan_en and scan_mode at 1. The chains are
listed below.

======  ========  ============  =============
Chains  Clock     Scan in       Scan out
======  ========  ============  =============
0 to 7  clk_core  scan_in[7:0]  scan_out[7:0]
8       clk_cfg   scan_in[8]    scan_out[8]
======  ========  ============  =============

No chain crosses a clock domain, because the approved list has no lockup latch.
Every clock gate is open during shift, and the reset synchronizers are bypassed.
Capture uses the functional clocks. The SRAMs are disabled in shift mode and
their BIST ports are tied off, and the memories are tested through the AXI
windows. The scan ports sit on the south edge. The chain lengths are fixed when
the chains are stitched in the layout and are not yet reported.

========
6. Power
========

VDD and VSS enter the block on its vertical TopMetal1 straps, which are the
block's supply pins. The chip grid connects to them from above, and TopMetal2
is free over the whole block. Signals inside the block route on Metal1 to
Metal5.

The block's static drop limit is 36 mV on each rail, 3% of the 1.2 V supply,
measured at the typical corner from ideal supplies at its TopMetal1 pins. The
chip's own grid drops further between the pads and those pins, and the two
drops add at every cell. The chip must therefore hold its part of the drop
within its own budget with the block's 36 mV set aside.

=================
7. Hand-off views
=================

The make flow builds the views below from the routed database.

============  =====================================================================================
View          Content
============  =====================================================================================
GDS           full layout, standard cells and macros included
LEF abstract  outline, pins on their edges, TopMetal1 supply pins, obstructions on Metal1 to Metal5
Liberty       timing model of the block, with the clock insertion delays
Netlist       final Verilog netlist with the scan chains stitched
SPEF          extracted parasitics of the final layout
SDC           constraints of the func and shift modes
============  =====================================================================================
