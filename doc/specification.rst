#############################################
Solofrana-RXBB Receive Baseband Specification
#############################################

=========
1. Design
=========

1.1 Overview
------------

The Solofrana-RXBB block (rxbb) is the 802.15.4z LRP receive baseband of a UWB
secure-ranging transceiver for vehicle access and industrial asset tags. It is
built in IHP SG13G2 on an approved subset of the standard cell library and runs
at 120 MHz on clk_core (8.333 ns).

The square-law detector and ADC sit on the west edge and deliver eight 6-bit
energy samples per clk_core cycle (960 MS/s, one sample per 1.04 ns window).
The block returns a 5-bit window phase to the ADC's delay line. Bit decisions,
the reply trigger and a 64-bit report stream leave on the east edge for the MAC
and the transmitter. A 32-bit AXI4-Lite slave on the north edge, clocked by
clk_cfg at 60 MHz, gives the MCU the registers and a window into every memory.

The receiver averages the preamble into one energy profile and correlates that
profile once, instead of correlating every symbol. The profile has 2,048 bins of
16 bits, one for each sample window of a 256-cycle symbol. The correlator uses
the shared-coefficient schedule of the phase-correlation tile in "A 0.55V
16Mb/s 1.6mW Non-Coherent IR-UWB Digital Baseband with ±1ns Synchronization
Accuracy". One code chip is broadcast to every lane in a cycle while the
averaged data rotate through a shared circular buffer. The first path is found
by jump back and search forward, as in "Low-Complexity Localization using
Standard-Compliant UWB Signals", section 4.3.

1.2 Frame sequence
------------------

The receive sequencer runs a frame in five steps after the MCU sets
CTRL.rx_enable:

1. Detection. A few preamble symbols (det_symbols, 1 to 16) are summed into a
   coarse profile and searched at 512 lags with a quarter of the correlator
   lanes. A peak at or above DETECT_THRESHOLD starts acquisition. Otherwise
   detection is tried again, up to det_tries searches.
2. Acquisition. From the next symbol boundary, acq_symbols symbols (1 to 1,024)
   are summed into the full profile while the timing loop tracks the detected
   pulse.
3. Search. The averaged profile is correlated with the 64-chip preamble code at
   all 2,048 lags.
4. First path. The peak is found, then the leading edge in a search-back window
   before it. A 40-bit timestamp is formed, logged and reported.
5. Payload and reply. The slicer decides each payload bit (PPM or OOK) with a
   fixed latency, and the responder fires tx_trigger at the programmed
   turnaround after the last decision.

Every frame ends with an end-of-frame report word. The duration of a frame at
the register defaults and 64 lanes is estimated below.

=======================  ================================  ============
Step                     Cycles                            Time
=======================  ================================  ============
Detection, one try       1,024 to accumulate, about 2,150  about 26 us
                         to search
Alignment                0 to 255                          up to 2.1 us
Acquisition, 64 symbols  16,384                            136.5 us
Search                   about 2,150                       about 18 us
First path               up to 64 search-back reads and a  under 1 us
                         few more
Total to first path      about 22,000                      about 183 us
=======================  ================================  ============

1.3 Size
--------

The units and their main storage are listed below with a first cell estimate at
64 lanes. The estimate comes to about 25,400 cells before synthesis buffers and
the restricted list, which are expected to bring it to about 31,000.

========================  ================================  ============================  ================
Unit                      Module                            Storage                       Cells (estimate)
========================  ================================  ============================  ================
Profile accumulator       profile_accumulator               4 × ram_2p_256x32             1,800
Correlator bank           correlator_bank, correlator_lane  ram_1p_256x64 (code table)    15,500
First path and timestamp  first_path                        2 × ram_1p_512x64 (results),  1,800
                                                            ram_1p_256x48 (log)
Timing loop               timing_loop                                                     700
Slicer and responder      slicer, responder                                               1,200
Receive sequencer         receive_sequencer                                               600
Report stream             report_stream                     8 × 64-bit FIFO               1,000
Control                   axi_lite_slave, register_file,                                  2,500
                          memory_bridge
Wrappers                  ram_*, clock_gate, reset_sync                                   300
Total                     rxbb                                                            25,400
========================  ================================  ============================  ================

The lane count L (32, 64 or 96) is the sizing parameter. It is set at the first
synthesis to bring the cell count nearest 31,000, and the count is then reported
against 31,000. The figures of the first synthesis are entered in the table
below.

==================  ============================
Figure              First synthesis
==================  ============================
Lane count L        to be set at first synthesis
Cell count          to be set at first synthesis
Standard cell area  to be set at first synthesis
==================  ============================

========
2. Units
========

2.1 Profile accumulator
-----------------------

The profile is held in four two-port 256x32 SRAMs (u_profile_bank0 to
u_profile_bank3). Bin b is stored in bank (b >> 1) & 3 at word b >> 3, in bits
15:0 when b is even and bits 31:16 when b is odd. The eight bins of one cycle
therefore fall two to a bank at one word, and each bank takes one read and one
write a cycle.

Each bank has its own read-modify-write pipeline with two 16-bit saturating
adders, placed in the channel beside the bank. Port A reads word w in cycle t,
the read data are registered at the macro at t+1, the adds run in t+1 and port
B writes word w at t+2. The write trails the read by two words, so the two
ports are never on one address in the same cycle.

An accumulation of N symbols covers 256N consecutive cycles from its start
cycle, and symbol k covers cycles start + 256k to start + 256k + 255. The first
symbol writes every bin without reading it, which replaces the old contents and
leaves 0 in a bin that receives no sample in that symbol. Later symbols add with
unsigned saturation at 0xFFFF. A bin receives at most one 6-bit sample a symbol,
so 1,024 symbols reach at most 64,512 and saturation is only a guard.

In acquisition (full mode) sample n = 8c + s is added into bin (n + o) mod 2048,
where o is the 11-bit offset in force for that sample. The offset is cleared at
frame start and is changed only by the slips of the timing loop, by +1 or -1 at
most once a symbol, taking effect from the first cycle of an accumulation
symbol. The banks follow a fixed rule so that the reference model can mirror a
slip exactly:

* In each cycle bank k processes the word that holds the odd bin reached by one
  of the cycle's samples, and that sample goes to bits 31:16.
* Bits 15:0 take the sample before it, which can come from the previous cycle,
  when that sample maps to the even bin of the same word. Otherwise they take 0.
* When the word is the one the bank processed in the previous cycle, the bank
  writes nothing in that cycle and the later sample is lost.

Without slips every sample is added once. A +1 slip leaves one bin without a
sample for that symbol and a -1 slip drops one sample. With an odd offset the
last sample of an accumulation maps to a word that would be processed after the
accumulation ends, and it is not added.

In detection (coarse mode) the offset is 0 and four adjacent windows are summed
into one bin, so that a pulse cannot fall between the searched lags. In cycle c
the sum of samples 0 to 3 (8 bits) is added into bin 8(c mod 256), and the sum
of samples 4 to 7 into bin 8(c mod 256) + 4. The other bins of the cycle's words
are written 0. A coarse bin reaches at most 16 × 252 = 4,032.

While it is not accumulating, the accumulator serves column reads for the
correlator on port A. A column read returns a registered 32-bit word exactly two
cycles after its request.

2.2 Correlator bank
-------------------

The preamble code has 64 ternary chips c_j (-1, 0 or +1) spaced 32 bins apart.
The code table holds 128 codes of two 64-bit entries each, in the format of the
interface specification, section 7. At search start the two entries of the code
selected by CODE are read into a 128-bit code register.

The correlation at lag l is a 24-bit two's complement sum::

    C(l) = sum over j = 0 .. 63 of  c_j * P((l + 32j) mod 2048)

With l = 32s + r, the 64 lags of column r are a circular correlation of the
bins P(32m + r), m = 0 to 63. Column r lies in one bank, (r >> 1) & 3, at words
4m + (r >> 3), in the half given by r & 1.

A set loads one column into the circular buffer and runs for 64 cycles. In cycle
j of a set chip c_j is broadcast, the buffer rotates by one position, and lane k
adds or subtracts the bin at buffer position k in its 24-bit accumulator. During
the set a shadow buffer loads the next column from its bank, in rotated order so
that each lane starts at the offset it needs without an input multiplexer. At
the set boundary the shadow buffer is copied into the circular buffer and the
accumulators into hold registers. The chip broadcast is registered at a root
beside the code register and again at each group of eight lanes.

Lanes form groups of 32, and L is 32, 64 or 96. Each group has a hold chain of
its own that shifts out one result a cycle, and the results of a set leave
within 32 of the next set's 64 cycles. A set gives each group one half-column,
and a full search of 2,048 lags takes ceil(2,048 / L) sets. At 96 lanes a set
spans two columns, so two circular buffers are built. Results leave as a stream
of up to three a cycle, one for each group, to the first path unit, which writes
them into the result memories.

The search throughput goals limit the compute span (first chip broadcast to last
accumulation) times L to 139,264 lane-cycles, and the time from the sequencer's
search start to the last result written to 256 cycles beyond the span. The table
below gives the span at each accepted lane count.

==  ====  =============  ========  ==========  ===============
L   Sets  Span (cycles)  Span × L  Span limit  Margin (cycles)
==  ====  =============  ========  ==========  ===============
32  64    4,096          131,072   4,352       256
64  32    2,048          131,072   2,176       128
96  22    1,408          135,168   1,450       42
==  ====  =============  ========  ==========  ===============

The span is 64 cycles a set plus the depth of the broadcast pipeline, so the
sets must follow each other without a gap, most tightly at 96 lanes. The
overhead is mainly the code read and the first shadow load (about 70 cycles)
and the unload and writing of the last set (about 35 cycles), about 105 cycles
against 256 (estimate).

Detection runs lanes 0 to L/4 - 1 with the other lanes clock gated. It searches
the coarse profile at the lags with r = 0, 4, ..., 28, which are all 64 slot
shifts of eight columns, 512 lags spaced four bins apart. At 64 lanes the 16
active lanes take four rotated loads a column, 32 sets or 2,048 cycles. At 32
lanes detection takes 4,096 cycles. The detection schedule at 96 lanes is stated
at RTL freeze if that lane count is chosen.

The magnitude of C is at most 64 × 65,535 = 4,194,240, below 2^23 = 8,388,608,
so the 24-bit result has one bit of headroom and cannot overflow.

The correlator counts search_cycles, the compute span of the last full search.
search_total_cycles runs from the sequencer's search start to the last
result-memory write, which the first path unit marks. Both are read in
SEARCH_CYCLES and carried in the search report word.

2.3 First path and timestamp
----------------------------

While the results of a full search stream in, the unit keeps the peak (the
largest C, with the lower lag winning a tie) and the noise estimate, the mean
magnitude of C over all lags::

    noise = (sum over l of |C(l)|) >> 11        sum in 35 bits, noise 24 bits unsigned

The mean of C itself cannot serve, because it equals the sum of the chips times
the mean bin, which is zero for a zero-sum code. During detection only the peak
over the 512 searched lags is kept, and the results of a detection search are
not written to the result memories.

The threshold is noise plus a fraction c of the peak above noise, as defined in
"Low-Complexity Localization using Standard-Compliant UWB Signals", section 4.3,
with c from FIRST_PATH (default 26/256)::

    threshold = noise + ((c * (peak - noise)) >> 8)     peak - noise signed 25 bits, arithmetic shift

The search-back window W is 1 to 64 lags (default 29, about 30 ns). Lags
(peak - W) mod 2048 to (peak - 1) mod 2048 are read back from the result
memories in that order, one a cycle, and the first with C >= threshold is the
first path (fp). When none qualifies, the first path is the peak.

The timestamp marks the first path in the last acquired symbol. Let S be the
first cycle of that symbol, and o_L and phase_L the offset and ADC phase in
force for its samples, which are constant from the end of acquisition. The
samples of the peak and of the first path are::

    n_pk = 8S + ((peak - o_L) mod 2048)
    n_fp = n_pk - ((peak - fp) mod 2048)              35 bits, wrapping

and the timestamp is {n_fp[34:3], n_fp[2:0], phase_L}, a 32-bit cycle, a 3-bit
slot and the 5-bit phase. The cycle count c starts at 0 in the first cycle after
the core reset ends and wraps every 2^32 cycles (35.8 s). When the search-back
crosses the start of the symbol, n_fp falls in the previous symbol period and
the cycle field is 256 lower.

The timestamp log entry at the frame tag receives {tag[7:0], timestamp[39:0]}.

2.4 Timing loop
---------------

The timing loop runs during acquisition when CTRL.loop_enable is set. At every
other time, and when loop_enable is clear, o and the phase hold. Both are 0 at
frame start and the loop is frozen during payload. Acquisition starts at cycle
A with A mod 256 = 0, and the tracked bin t is the detection peak lag plus one,
fixed for the frame.

Loop window k covers the samples registered in cycles A + 256k - 4 to
A + 256k + 251, and window 0 starts at A. A sample n with bin
b = (n + o(n)) mod 2048 is added to the early sum when b = (t - 1 + 32j) mod
2048, and to the late sum when b = (t + 1 + 32j) mod 2048, for a chip j with
c_j = +1. Both sums are 18 bits. The +1 chip mask comes from the code register
loaded for the detection search.

After windows 0 to N - 2 (not after the last symbol's window) the loop filter
updates as follows, with integ and acc signed 24-bit and 0 at frame start::

    e     = late - early                                  signed 19 bits
    integ = sat24(integ + e)
    acc   = sat24(acc + (e >>> kp) + (integ >>> ki))      units of 1/64 window
    move  = clamp(acc >>> 6, -3, +3)
    acc   = acc - 64 * move
    phase = (phase + move) mod 32

sat24 saturates to the signed 24-bit range, and kp and ki come from LOOP. A
phase that passes 31 upwards is a +1 slip (o + 1), and one that passes 0
downwards is a -1 slip (o - 1), at most one for each update. The new adc_phase
is driven from the flop that changes at edge A + 256k + 254. The ADC applies it
from the second edge after that (the interface specification, section 2), so the
new phase and the new offset both take effect for symbol k + 1.

A 40 ppm clock offset between the ends moves the pulse by 0.082 windows a
symbol, which would smear 256 averaged symbols across about 21 windows. The loop
absorbs it with one slip every 12 symbols or so.

2.5 Slicer and responder
------------------------

Payload bits sit on a grid aligned to the first path. The base cycle c_b is the
first cycle after first path done with ((8c + o) >> 3) mod 256 = fp >> 3, and
payload starts at c_p = c_b + 256 × start_symbols. Bit k occupies cycles
c_p + kB to c_p + (k + 1)B - 1, where B is bit_cycles (4 to 255, even for PPM).
The offset of a sample in its slot is u = 8(c - slot start) + s, and a window
sum adds the samples of the slot with window_start <= u < window_start +
window_length. A window sum is at most 2,040 × 63 = 128,520, which fits 17
bits.

OOK compares the window sum against an adaptive threshold, half the sum of the
smoothed one and zero levels. The levels start at lvl1 = OOK_LEVEL and lvl0 = 0
at payload start and are updated after every decision, in signed 19-bit
arithmetic with k = ook_shift::

    decision = sum > ((lvl1 + lvl0) >> 1)
    lvl1 += (sum - lvl1) >>> k      after a 1
    lvl0 += (sum - lvl0) >>> k      after a 0

PPM splits the slot into halves of H = B/2 cycles. sum0 is the window sum with
u measured from the slot start, and sum1 the same window with u measured from
the start of the second half (u - 8H). The decision is sum1 > sum0, and a
decision with the magnitude of sum1 - sum0 below ppm_threshold is flagged and
counted. In both modes the window takes only samples of its own slot or
half-slot.

The responder drives tx_trigger high for one cycle, TURNAROUND cycles after the
cycle in which dec_valid carries the frame's last decision. With a turnaround of
0 it fires in that same cycle. The 20-bit turnaround reaches 1,048,575 cycles
(8.74 ms). A frame without payload bits fires no trigger.

2.6 Receive sequencer
---------------------

A frame starts when CTRL.rx_enable is 1 while the sequencer is idle and armed.
The sequencer becomes armed when it sees rx_enable at 0, so one frame runs for
each change of rx_enable from 0 to 1. A core reset clears the armed state. At
frame start o, the phase and the dropped-word count are cleared and the frame
tag is incremented. The states are listed below with their STATUS.state codes.

====  ==========  ============================================  ========================================
Code  State       Work                                          Next
====  ==========  ============================================  ========================================
0     idle        Waits for a frame start.                      detect
1     detect      Accumulates det_symbols coarse symbols, then  acquire when the peak (signed) is at or
                  runs a detection search.                      above DETECT_THRESHOLD, otherwise detect
                                                                again. After det_tries failed searches
                                                                (0 means no limit), end with
                                                                detect_timeout.
2     acquire     Starts at the first cycle with c mod 256 = 0  search
                  after the detection decision and accumulates
                  acq_symbols symbols with the timing loop.
3     search      Runs the full search.                         first path, with search_done
4     first path  Finds the first path, writes the log and      payload when payload bits > 0, otherwise
                  pushes the search, peak and timestamp words.  end, with first_path_done
5     payload     Decides the payload bits, then waits for      end
                  tx_trigger.
6     end         Pushes the end-of-frame word.                 idle, with frame_done
====  ==========  ============================================  ========================================

CTRL.rx_enable at 0 aborts a running frame to idle at the next clk_core edge,
and an end-of-frame word flagged aborted follows. A detection timeout ends the
frame with an end-of-frame word flagged detect timeout. The cycle at which
coarse accumulation starts after frame start, and after a failed try, is stated
at RTL freeze.

2.7 Report stream
-----------------

The report stream holds an 8-entry FIFO of 64-bit words in front of rpt_data.
Every word carries a 4-bit type, and the word formats, their order and the rules
for a full FIFO are given in the interface specification, section 4. One entry
is kept free for the end-of-frame word, so the MAC stays in step with frames
when words are dropped.

2.8 Control
-----------

The AXI4-Lite slave and the register file run on clk_cfg. Configuration fields
are clk_cfg flops read directly by the core logic, and core events reach clk_cfg
as pulses two clk_core cycles long or as toggles (section 5.1). The result
registers are clk_core flops read directly by the slave. The memory bridge on
clk_core forwards a window access to the unit that owns the memory, which
answers within 1 to 8 clk_core cycles. The units serve such accesses only while
the sequencer is idle. irq is the registered OR of the masked status bits. The
register map and the memory map are given in the interface specification,
sections 6 and 7.

================================
3. Pipeline and decision latency
================================

The decision latency is fixed at four clk_core cycles for every bit, one under
the limit of five. X is the cycle in which the last sample of a bit is
registered, and the stages are listed below.

=====  =======================================================  ============================
Cycle  Stage                                                    Place
=====  =======================================================  ============================
X      last sample of the bit registered at the input           west edge
X + 1  window sum of the cycle added to the slot sum            west band
X + 2  threshold or PPM compare, decision registered            west band
X + 3  decision crosses the die to a register at the east edge  west to east, one full cycle
X + 4  dec_bit, dec_valid and tx_trigger driven from flops      east edge
=====  =======================================================  ============================

The stages cannot be merged. The slot sum and the compare each need a full
carry chain, and the crossing of about 2,000 um needs a cycle to itself. That
cycle leaves more than 7 ns for a buffered route after the 250 ps uncertainty,
clock-to-output and setup (estimate). The east output flops then have 4.33 ns
to reach the pins, after the 3.75 ns outside budget and the uncertainty.

The other fixed pipelines are the profile read-modify-write (read at t, add at
t+1, write at t+2), the column read (data two cycles after the request) and the
read of every SRAM, whose data are registered at the macro in the cycle after
the read.

===========
4. Memories
===========

Each memory sits behind a wrapper in which unused BIST inputs are tied off and
A_DLY and B_DLY are tied to 1. A memory is disabled when its unit is idle and in
shift mode. The instances are listed below with the units that write and read
them.

====================  ===============================  ===============  =========================  ============================
Instance              Macro                            Size (um)        Writer                     Readers
====================  ===============================  ===============  =========================  ============================
u_profile_bank0..3    RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 × 136.97  accumulator, AXI (port B)  accumulator, correlator, AXI
                                                                                                   (port A)
u_code_table          RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 × 118.78  AXI                        correlator
u_result0, u_result1  RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 × 191.34  first path (correlator     first path, AXI
                                                                        results), AXI
u_timestamp_log       RM_IHPSG13_1P_256x48_c2_bm_bist  596.48 × 118.78  first path, AXI            AXI
====================  ===============================  ===============  =========================  ============================

The sizes follow from the data. The profile is 2,048 × 16 bits in four banks so
that eight bins can be read and written each cycle. The code table holds 128
codes of 128 bits. The result memories hold 2,048 results of 24 bits, each
sign-extended to 32 bits and stored two to a word. The log holds a 40-bit
timestamp and an 8-bit tag for each of 256 frame tags. The macros total
849,300 um2.

The access and hold times below are taken from the kit's Liberty models over
their load and slew range. The kit characterizes the macros' fast corner at
1.32 V and -55 C, and that view is used with the standard cells'
fast_1p32V_m40C corner.

=========  ======================  ======================  ==========================  ==========================
Macro      Read access, slow (ns)  Read access, fast (ns)  DIN and BM hold, slow (ns)  DIN and BM hold, fast (ns)
=========  ======================  ======================  ==========================  ==========================
2P_256x32  5.1 to 5.6              1.9 to 2.0              about 1.0, up to 1.2        about 0.4, up to 0.5
1P_256x64  5.0 to 5.5              1.8 to 2.0              about 1.0, up to 1.2        about 0.4, up to 0.5
1P_512x64  6.3 to 6.7              2.3 to 2.5              about 1.0, up to 1.2        about 0.4, up to 0.5
1P_256x48  5.1 to 5.6              1.9 to 2.0              about 1.0, up to 1.2        about 0.4, up to 0.5
=========  ======================  ======================  ==========================  ==========================

Because the 512x64 read leaves only about 1.6 ns of the period, every macro
output is registered next to the macro with no logic in front. The input hold is
larger than any flop's clock-to-output, so the SRAM clock pins are clocked
early, by at least 0.4 ns at the fast corner (about 0.8 ns at the slow corner),
relative to the registers that feed and read them. The early clock covers most
of the hold and adds its amount to the read paths, which gives the 512x64 read
register about 2.4 ns at the slow corner. The delay cell repairs the rest of the
hold, and the delay cells on SRAM inputs are counted in the cell and area
budget.

===========================
5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The two clocks are listed below. Both are created on their ports and timed
together as synchronous clocks, with no clock groups.

========  =========  ==================  ==============  =========================================
Clock     Port edge  Func                Shift           Source
========  =========  ==================  ==============  =========================================
clk_core  west       120 MHz (8.333 ns)  25 MHz (40 ns)  chip clock controller
clk_cfg   north      60 MHz (16.667 ns)  25 MHz (40 ns)  divided from the clk_core source, rising
                                                         edges on every other clk_core rising edge
========  =========  ==================  ==============  =========================================

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 250 ps setup and 50 ps hold uncertainty and 5% early and late
derates on cells and nets. Only rising edges are used.

Signals between the domains are ordinary single-cycle paths without
synchronizers. A clk_cfg flop is seen by clk_core in two consecutive cycles, so
the core logic acts on a change of level or a toggle. A clk_core event reaches
clk_cfg as a pulse two clk_core cycles long or as a toggle, because a one-cycle
pulse can fall between two clk_cfg edges.

The chip delivers the rising edges of clk_cfg within 150 ps of those of clk_core
at the ports. The SDC adds these 150 ps to the setup and hold uncertainty of
every path between the clocks, in both directions, and the clk_cfg tree is built
to the clk_core insertion delay at the crossing registers. Hold that remains on
crossing bits is repaired with the delay cell. The SRAM clock pins are clocked
early (section 4).

5.2 Resets
----------

Each domain has an active-low asynchronous reset port (rst_core_n, rst_cfg_n).
The raw port reaches only its domain's two-flop synchronizer, whose flops sample
it as data and have no reset of their own. Every other flop of the domain takes
the synchronizer output as its asynchronous reset, so the domain sees the reset
asserted and released on its own clock edge, two edges after the port changes.
A reset of one domain reaches the other only as a clocked signal. In shift mode
scan_mode bypasses the synchronizer and the port drives the domain's reset
directly. Both clocks run while a reset is asserted.

What a reset of each domain does alone is given below. The timing seen at
the ports is in the interface specification, section 9.

===================  ========================================================================
Reset                Effect
===================  ========================================================================
Core alone           The sequencer returns to idle and is no longer armed, and a frame in
                     progress is lost without an end-of-frame word. The report FIFO is
                     emptied, dec_valid, tx_trigger and rpt_valid go low and adc_phase
                     returns to 0. The cycle counter, frame tag and result registers return
                     to 0. ADC samples are ignored. The registers on clk_cfg keep their
                     values. An accepted memory access that has not completed ends with
                     SLVERR.
Configuration alone  The registers return to their defaults, which clears rx_enable, so the
                     sequencer aborts a running frame at the next clk_core edge and an
                     end-of-frame word flagged aborted follows. Sticky status bits and the
                     interrupt mask clear and irq goes low. An AXI access in progress is
                     abandoned without a response.
Both                 Both of the above. The AXI slave accepts no transfer while either domain
                     is in reset.
===================  ========================================================================

The SRAMs have no reset and keep their contents through either reset.

5.3 Modes
---------

Two modes are timed, as listed below. Capture uses the functional clocks, so its
timing is covered by the functional mode.

=====  =======  =========  ==============  ===============================================
Mode   scan_en  scan_mode  Clocks          Notes
=====  =======  =========  ==============  ===============================================
func   0        0          120 and 60 MHz  scan ports static, set by case analysis
shift  1        1          both 25 MHz     scan ports budgeted at 10 ns each way, memories
                                           disabled, reset synchronizers bypassed
=====  =======  =========  ==============  ===============================================

========================
6. Scan and clock gating
========================

Every flop is a scan flop with an asynchronous reset (sg13g2_sdfrbpq_2 or
sg13g2_sdfrbp_2). The synchronizer flops have their reset tied inactive. The
flops form nine chains, eight on clk_core and one on clk_cfg, with scan_in and
scan_out bit 8 on the clk_cfg chain. No chain crosses a clock domain, because
the approved list has no lockup latch, and no chain ends on the first stage of a
synchronizer. scan_out is tied to 0 in the RTL because the chains are stitched
in the layout. With about 7,400 flops, the clk_core chains hold about 850 flops
each and shift in about 34 us at 25 MHz (estimate).

Clock gates are sg13g2_slgcp_1 behind the clock_gate wrapper, with the test
enable on scan_en so that every gate is open during shift. The gates are:

* one for each correlator lane,
* one for each circular and shadow buffer,
* one for the correlator bank as a whole while it is not searching,
* one for the first path result logic while it is idle,
* one for the slicer outside payload,
* one for the profile adders while they are not accumulating.

Gated flops keep their asynchronous reset.

============
7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle twice as long west to east as it is high, at 52%
utilization. Utilization is the area of the standard cells (without fill, decap
and tap cells) plus the macros, over the core area, measured on the final
database. The first core is sized from the estimates below. The outline is fixed
from the area measured at RTL freeze, with the same 52% and the same margins.

==========================================  =========================================  ===============
Quantity                                    Value                                      Basis
==========================================  =========================================  ===============
Flops                                       7,400 × 72.6 um2 = about 537,000 um2       estimate
Standard cells at synthesis                 about 790,000 um2                          estimate
Standard cells after clock tree and repair  about 930,000 um2 (15 to 20% more)         estimate
Macros                                      849,300 um2                                kit LEF
Core area                                   (930,000 + 849,300) / 0.52 = 3.42 mm2      derived
Core height                                 sqrt(3.42 mm2 / 2) = 1,308 um, taken as    derived
                                            1,305 um
Core                                        2,610 × 1,305 um (3.406 mm2, 52.2% on the  first floorplan
                                            estimates)
Die                                         2,630 × 1,315 um                           first floorplan
==========================================  =========================================  ===============

The die adds 10 um on the west and east sides and 5 um on the north and south
sides, which keeps the outline at exactly 2:1. The core is rounded to whole rows
(3.78 um) and sites (0.48 um) inside it. All coordinates below are in core
coordinates, with the origin at the south-west corner of the first core.

7.2 Macro placement
-------------------

The macros sit in four corner stacks, so that the west and east edges stay open
in their middle for the ADC and MAC ports. Every macro has its signal pins on
Metal2 along one long side, which is the south side in R0 and the north side
after MX. Each pair of a stack faces its pins into a 90 um channel between the
two macros. The placement is given below.

===============  =============================  ==================  ===========  ==================================
Macro            Place                          Lower left (um)     Orientation  Pins face
===============  =============================  ==================  ===========  ==================================
u_profile_bank0  north-west corner              0, 1,168.03         R0           south, into the north-west channel
u_profile_bank1  below bank0, across the        0, 941.06           MX           north, into the north-west channel
                 channel
u_profile_bank3  south-west corner              0, 0                MX           north, into the south-west channel
u_profile_bank2  above bank3, across the        0, 226.97           R0           south, into the south-west channel
                 channel
u_result0        south-east corner              1,825.52, 0         MX           north, into the south-east channel
u_result1        above result0, across the      1,825.52, 281.34    R0           south, into the south-east channel
                 channel
u_code_table     north-east corner              1,825.52, 1,186.22  R0           south, into the north-east channel
u_timestamp_log  below the code table, across   2,013.52, 977.44    MX           north, into the north-east channel
                 the channel, against the east
                 side
===============  =============================  ==================  ===========  ==================================

The macros block Metal1 to Metal4, and only Metal5 crosses them. Every macro
side outside the channels and the core boundary has a 30 um halo.

7.3 Regions and the correlator ring
-----------------------------------

The west column is 703 um wide and the east column 784 um. The west band between
the profile stacks (y 364 to 941) holds the ADC pins, the sample registers, the
timing loop and the slicer front end, next to the ADC. Each profile pair's
read-modify-write logic sits in its channel between the facing pin rows.

The middle, about 1,060 um wide inside the halos, holds the correlator. Its
lanes form a U-shaped ring whose open end faces east, so every rotation and
unload hop is to a neighbor and the rotation closes across the open end. The
results leave there for the south-east stack, and the column feed from the west
banks enters there through two pipeline registers. The code table feeds the
broadcast root at the center of the ring.

The first path unit sits by the east stacks. The report stream and the decision
output registers are at the middle of the east edge (y 473 to 977), and the AXI
slave and register file sit under the north pins.

7.4 Pins
--------

The pins are placed by edge as listed below, clear of the macro halos. The spans
are in core coordinates along the edge.

=====  ============================================  ====  ==============  ===============
Edge   Ports                                         Pins  Span (um)       Mean pitch (um)
=====  ============================================  ====  ==============  ===============
West   clk_core, rst_core_n, adc_energy, adc_valid,  56    y 394 to 911    9.2
       adc_phase
East   dec_bit, dec_valid, tx_trigger, rpt_data,     69    y 503 to 947    6.4
       rpt_valid, rpt_ready
North  clk_cfg, rst_cfg_n, axi_*, irq                123   x 733 to 1,796  8.6
South  scan_en, scan_mode, scan_in, scan_out         20    x 733 to 1,796  53
=====  ============================================  ====  ==============  ===============

=============
8. Power grid
=============

VDD and VSS are distributed on Metal1 rails along the rows, horizontal Metal5
straps and vertical TopMetal1 straps. The TopMetal1 straps are also the block's
supply pins. The Metal5 straps cross the macros and connect to their vertical
Metal4 supply pins (VDD! and VDDARRAY! on VDD, VSS! on VSS). TopMetal2 is left
to the chip, and signals route on Metal1 to Metal5. Strap width and pitch are
set in the power grid script to meet the drop limit.

The static drop limit is 3% of the 1.2 V supply, 36 mV, on each rail (the drop
on VDD and the rise on VSS). It is checked at the typical corner with the power
of the workload bench run, with ideal supplies at the TopMetal1 pins. The limit
is the block's share of the drop from the chip's pads to its cells. The chip's
grid drops further between the pads and the block's pins, and the two drops add
at every cell, so the chip grid is planned with the block's 36 mV set aside.

=====================
9. Approved cell list
=====================

The fab ships this product only on a yield-approved subset of the SG13G2
library, because failure analysis of the previous part traced its yield loss to
minimum-width devices and dense Metal1. A script derives the list from the
installed kit at build time by removing:

* every drive-1 cell that the kit also offers at a higher drive, except
  sg13g2_inv_1, sg13g2_buf_1, sg13g2_nand2_1 and sg13g2_nor2_1,
* AOI and OAI cells of more than four inputs,
* flops with both set and reset,
* latches other than the clock gates,
* every delay cell but sg13g2_dlygate4sd1_1.

The list only removes cells, so the kit's DRC and LVS decks still apply. Every
stage of the flow takes the removed cells as its dont-use set, and an audit
counts unlisted masters in the synthesized netlist, each saved database, the
final netlist and the GDS. The count must be zero at every stage.

The list takes away the compact complex gates and the small drives, so the
lanes use prefix adders and long paths are fixed in the RTL at the first
placement. It leaves a single delay cell for hold repair, which is why the SRAMs
are clocked early and the clk_cfg tree is matched to clk_core.

====================
10. Sign-off targets
====================

The design is one flat level, rxbb, signed off at the kit's slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m40C corners in the func and shift modes. The
limits of the specification are listed below. Port budgets are delays outside
the block, counted from the mean clock arrival at the port registers.

=========================  ==================================================  ================================
Target                     Limit                                               Checked by
=========================  ==================================================  ================================
clk_core, func             8.333 ns, setup at slow, hold at slow and fast      sign-off timing
clk_cfg, func              16.667 ns                                           sign-off timing
Both clocks, shift         40 ns                                               sign-off timing
Uncertainty                250 ps setup, 50 ps hold, plus 150 ps between the   sign-off timing
                           clocks
Derates                    5% early and late on cells and nets                 sign-off timing
Reset ports                set_max_delay 8.333 ns to the synchronizer          sign-off timing
adc_* (west)               3.3 ns input and output, sg13g2_buf_4, 10 fF        sign-off timing
dec_*, tx_*, rpt_* (east)  3.75 ns input and output, sg13g2_buf_4, 10 fF       sign-off timing
axi_*, irq (north)         8.3 ns input and output, sg13g2_buf_4, 20 fF        sign-off timing
scan_* (south), shift      10 ns input and output, sg13g2_buf_4, 20 fF         sign-off timing
Clock ports                driven by sg13g2_buf_8                              sign-off timing
Other ports                40% of the period, sg13g2_buf_4, 10 fF              sign-off timing
Outline                    2:1, 52% utilization, fixed at RTL freeze           the project's utilization script
Cells                      at most 62,000, reported against 31,000             sign-off
Layers                     signals on Metal1 to Metal5, supply up to           sign-off routing
                           TopMetal1, TopMetal2 unused
Static IR drop             3% (36 mV) on each rail at typical                  sign-off power grid
Decision latency           at most 5 cycles (designed 4)                       bench run workload
Search lane-cycles         search_cycles × lanes at most 139,264               bench run workload
Search overhead            search_total_cycles - search_cycles at most 256     bench run workload
Cell list                  zero unlisted masters in every netlist and the GDS  the project's cell-list audit
DRC and LVS                clean, without waivers                              sign-off
=========================  ==================================================  ================================

The workload bench run prints FIGURE search_cycles, FIGURE search_total_cycles,
FIGURE lanes and FIGURE decision_latency. The project's scripts measure
utilization, the outline, skew, insertion delay, the scan chains, the four-state
reset check and the cell-list audit.
