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
   are summed into the full profile. The first three symbols also serve a fine
   search that places the tracked bin on the strongest window near the detected
   group, and the timing loop tracks the pulse from the fifth symbol on
   (section 2.4). The fine search adds no cycles.
3. Search. The averaged profile is correlated with the 64-chip preamble code at
   all 2,048 lags.
4. First path. The peak is found, then the leading edge in a search-back window
   before it. A 40-bit timestamp is formed, logged and reported.
5. Payload and reply. The slicer decides each payload bit (PPM or OOK) with a
   fixed latency, and the responder fires tx_trigger at the programmed
   turnaround after the last decision.

Every frame ends with an end-of-frame report word. The duration of a frame at
the register defaults and 32 lanes is given below.

=======================  =================================  ============
Step                     Cycles                             Time
=======================  =================================  ============
Detection, one try       1,024 to accumulate, 4,200 to      about 44 us
                         search
Alignment                0 to 255                           up to 2.1 us
Acquisition, 64 symbols  16,384, with the fine search in    136.5 us
                         the first three symbols
Search                   4,202                              35.0 us
First path               46 at the default window           0.4 us
Total to first path      about 26,000                       about 217 us
=======================  =================================  ============

1.3 Size
--------

The lane count L of the correlator is the sizing parameter, with 32, 64 and 96
accepted. It was set to 32 at the first synthesis, the count nearest the 31,000
cells of the requirements, and the cell count is reported against 31,000. The
whole block was synthesized at each accepted count, as recorded in the run
record "Run record: lane count from first synthesis", with the results below.
The counts are mapped cells before scan replacement, buffering and the clock
tree.

=====  ======  ==================  ================
Lanes  Cells   Cell area (um2)     Against 31,000
=====  ======  ==================  ================
32     31,726  624,734             +2.3%
64     38,738  780,645             +25.0%
96     55,998  1,108,935           +80.6%
=====  ======  ==================  ================

One lane maps to about 258 cells, 50 of them flops, so each group of 32 lanes
adds about 8,300 cells. The 96-lane bank also builds a second circular buffer.
The units and their storage are listed below.

========================  ===============================================  ============================
Unit                      Modules                                          Storage
========================  ===============================================  ============================
Profile accumulator       profile_accumulator, profile_bank_adder          4 × ram_2p_256x32
Correlator bank           correlator_bank, correlator_control,             ram_1p_256x64 (code table)
                          correlator_schedule, correlator_column_buffer,
                          correlator_lane
First path and timestamp  first_path                                       2 × ram_1p_512x64 (results),
                                                                           ram_1p_256x48 (log)
Timing loop               timing_loop
Slicer and responder      slicer, responder
Receive sequencer         receive_sequencer
Report stream             report_stream                                    8 × 64-bit FIFO
Control                   axi_lite_slave, register_file, memory_bridge
Wrappers                  ram_*, clock_gate, reset_sync
========================  ===============================================  ============================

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
frame start and is changed only by the slip pulses of the timing loop, by +1 or
-1. A pulse takes effect at the first symbol start at least two cycles after it,
within symbols 1 to N - 1 of the accumulation, so a pulse in cycle 254 of a
symbol applies from the next symbol and one in cycle 255 from the symbol after.
Frame start clears a pending slip, and an up and a down pulse together cancel.
The banks follow a fixed rule so that the reference model can mirror a slip
exactly:

* In each cycle bank k processes the word that holds the odd bin reached by one
  of the cycle's samples, and that sample goes to bits 31:16.
* Bits 15:0 take the sample before it, which can come from the previous cycle,
  when that sample maps to the even bin of the same word. Otherwise they take 0.
* When the word is the one the bank processed in the previous cycle, the bank
  writes nothing in that cycle and the later sample is lost.

Without slips every sample is added once. Bank k straddles two cycles when
o mod 8 = 2k + 1, because its bits 15:0 then take the last sample of the
previous cycle. In the first cycle after a +1 slip the bank that straddles at the new
offset writes 0 to bits 15:0, which leaves one bin without a sample for that
symbol. After a -1 slip from an even offset that bank writes nothing in that
cycle, which drops the later of the two samples that meet in one bin. A slip
of either sign from an odd offset drops the last sample of the symbol before
the slip instead. The bank that straddled at the old offset holds that sample
for the first cycle of the next symbol, where no bank straddles any more, so
its bin receives no sample from the symbol before the slip. Keeping it would
take a second access to the same bank in that cycle. At 40 ppm a slip comes
about every 12 symbols, so the slips of an acquisition of N symbols lose at
most about N/12 of its 2,048 × N samples.

When the last sample of the last cycle maps to a word whose odd bin
would fall in the next cycle, it is not added.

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
interface specification, section 8. At search start the two entries of the code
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

Lanes form groups of 32. Each group has a hold chain of its own that shifts out
one result a cycle, and the results of a set leave within 32 of the next set's
64 cycles. A set gives each group one half-column, and a full search of 2,048
lags takes ceil(2,048 / L) sets. Results leave as a stream of up to three a
cycle, one for each group, to the first path unit, which writes them into the
result memories. The 24-bit accumulator of a lane is split at bit 16, and the
carry into the upper byte is added one cycle late, the last one at the result
register, so the results are exact.

The search throughput goals limit the compute span (first chip broadcast to last
accumulation) times L to 139,264 lane-cycles, and the time from the sequencer's
search start to the last result written to 256 cycles beyond the span. The table
below gives the span at each accepted lane count. The design uses 32 lanes, and
the rows for 64 and 96 lanes are the alternatives that were considered. At 96
lanes a set spans two columns, so two circular buffers would be built, and the
sets must follow each other without a gap.

==  ====  =============  ========  ==========  ===============
L   Sets  Span (cycles)  Span × L  Span limit  Margin (cycles)
==  ====  =============  ========  ==========  ===============
32  64    4,096          131,072   4,352       256
64  32    2,048          131,072   2,176       128
96  22    1,408          135,168   1,450       42
==  ====  =============  ========  ==========  ===============

A full search at 32 lanes runs as listed below, counted from the cycle in which
the sequencer starts it (cycle 0).

======  ===========================================================
Cycle   Event
======  ===========================================================
0       search start
2       first column read request
5       code register loaded
69      chip 0 held at the broadcast root
70      chip 0 accumulated by the lanes, first cycle of the span
4,199   last result on the stream to the first path unit
4,200   search_done
4,201   last result-memory write
======  ===========================================================

search_cycles is therefore 4,096 (131,072 lane-cycles against 139,264) and
search_total_cycles is 4,202, an overhead of 106 cycles against 256. The
overhead is the code read and the first shadow load (70 cycles) and the unload
and writing of the last set (36 cycles).

Detection runs lanes 0 to L/4 - 1 with the other lanes clock gated. It searches
the coarse profile at the lags with r = 0, 4, ..., 28, which are all 64 slot
shifts of eight columns, 512 lags spaced four bins apart. At 32 lanes the 8
active lanes search for 4,096 cycles, as long as a full search. At 64 lanes the
16 active lanes would take four rotated loads a column, 32 sets or 2,048 cycles.

The magnitude of C is at most 64 × 65,535 = 4,194,240, below 2^23 = 8,388,608,
so the 24-bit result has one bit of headroom and cannot overflow.

The correlator counts search_cycles, the compute span of the last full search,
and a detection search leaves it unchanged. search_total_cycles runs from the
sequencer's search start to the last result-memory write, both cycles included,
and saturates at 65,535. Both are read in SEARCH_CYCLES and carried in the
search report word.

2.3 First path and timestamp
----------------------------

While the results of a full search stream in, the unit keeps the peak (the
largest C, with the lower lag winning a tie) and the noise estimate, the mean
magnitude of C over all lags::

    noise = (sum over l of |C(l)|) >> 11        sum in 35 bits, noise 24 bits unsigned

The mean of C itself cannot serve, because it equals the sum of the chips times
the mean bin, which is zero for a zero-sum code. During detection only the peak
over the 512 searched lags is kept, and the noise reads 0 from the start of a
detection search. A detection search writes its 512 results into the result
memories in the same layout as a full search, so after a detection timeout the
memories hold the last detection search at its lags.

The threshold is noise plus a fraction c of the peak above noise, as defined in
"Low-Complexity Localization using Standard-Compliant UWB Signals", section 4.3,
with c from FIRST_PATH (default 26/256)::

    threshold = noise + ((c * (peak - noise)) >> 8)     peak - noise signed 25 bits, arithmetic shift

The search-back window W is 1 to 64 lags (default 29, about 30 ns). Lags
(peak - W) mod 2048 to (peak - 1) mod 2048 are read back from the result
memories in that order, one a cycle, and the first with C >= threshold is the
first path (fp). When none qualifies, the first path is the peak.

W must be at most 30. Lag peak - 32 holds the correlation of the code with the
pulse train one chip off, which an energy detector cannot cancel, and a pulse
spreads it to lags peak - 33 and peak - 31. A window of 30 lags keeps all three
out. With a longer window, lag peak - 32 can pass the threshold, and the first
path, the timestamp and the payload grid then come out one chip (32 windows,
about 33 ns) early. A random 64-chip ternary code with one path, the default
fraction 26/256 and W from 33 to 40 is such a case. Windows longer than 30 lags
are not to be used.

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

The sequencer starts the first path (fp_go) in the cycle after the full search
completes, at least three cycles after the last result, and the unit samples o_L
and phase_L in that cycle. With the search-back window W, the first path lag is
valid at fp_go + 15 + W, and the log write and first path done (fp_done) come at
fp_go + 16 + W. That is 17 cycles at W = 1, 45 at the default 29 and 80 at 64.
A start that came closer to the last result would wait for the unit's input
pipeline.

2.4 Timing loop
---------------

The timing loop runs during acquisition when CTRL.loop_enable is set, and with
the frame marker on also through the delimiter search (section 2.9). At every
other time, and when loop_enable is clear, o and the phase hold. loop_enable is
read in cycle 252 of a period, the first cycle of an update, and when it is
clear the whole update is skipped, so integ and acc hold as well. Both are 0 at
frame start and the loop is frozen during payload. Acquisition starts at cycle A
with A mod 256 = 0.

Loop window k covers the samples registered in cycles A + 256k - 4 to
A + 256k + 251, and window 0 starts at A. The +1 chip mask (chips j with
c_j = +1) comes from the code register loaded for the detection search.

Fine search. Detection places the pulse only within a group of four windows,
and the pulse drifts by up to about two windows more between the detection
accumulation and the start of acquisition (DR-19), so it can start beyond the
early or late gate. Windows 0 to 2 therefore place the tracked bin first. Let
t0 be the detection peak lag plus one. For each group centre c of -2, +1 and
+4, the group sum G(c) adds every sample of windows 0 to 2 whose bin
b = (n + o(n)) mod 2048 equals (t0 + c + k + 32j) mod 2048, for k = -1, 0 or +1
and a +1 chip j. The three groups cover bins t0 - 3 to t0 + 5, the reach of the
drift. A group sum is at most 3 x 3 x 64 x 63 = 36,288, and the sums are
compared exactly. The tracked bin is then::

    t = (t0 + c*) mod 2048

where c* is +1 unless G(-2) or G(+4) is larger than G(+1). Of those two the larger
wins, and -2 on a tie. The pulse then lies within about a window and a half of
t, inside the gates, and t holds for the rest of the frame.

From acquisition start until the search ends, t is t0 + 1, the middle group,
and flat sums, as when adc_valid stays low through the search, keep it there.
The search decides in cycle A + 764, the first of window 3, and t0 + c* is in
force from A + 765. Window 3 is not used, so the gates first take the new t for
the samples of cycle A + 1020. The search runs whether loop_enable is set or
not, since o and the phase do not depend on it. With acq_symbols of 1 or 2, or
an abort before A + 765, t stays t0 + 1.

The fine search adds no cycles to the frame. The profile takes every symbol of
acquisition as before, and only the first loop update moves from after window 0
to after window 4. Three group sums were chosen over a sum for each of the
eleven bins t0 - 5 to t0 + 5, which cost about 27,000 um2 after scan against the
room that the outline leaves (section 7.1). The group search costs about
4,700 um2.

Early and late gates. From window 4 on, a sample n with bin
b = (n + o(n)) mod 2048 is added to the early sum when b = (t - d + 32j) mod
2048, and to the late sum when b = (t + d + 32j) mod 2048, for d = 1, 2 or 3
and a +1 chip j. Both sums are 18 bits.

After windows 4 to N - 2 (not after the last symbol's window) the loop filter
updates as follows, with integ and acc signed 24-bit and 0 at frame start::

    e     = late - early                                  signed 19 bits
    integ = sat24(integ + e)
    acc   = sat24(acc + (e >>> kp) + (integ >>> ki))      units of 1/64 phase code
    move  = clamp(acc >>> 6, -4, +4)
    acc   = acc - 64 * move
    phase = (phase + move) mod 32

sat24 saturates to the signed 24-bit range, and kp and ki come from LOOP. A
phase that passes 31 upwards is a -1 slip (o - 1), and one that passes 0
downwards is a +1 slip (o + 1), at most one for each update. The sign follows
from the ADC, which delays its sampling by phase/32 of a window. A larger phase
moves a fixed pulse to a lower sample index, so after an upward wrap sample n
covers what sample n + 1 covered before, and its bin must be one lower.

The update runs in cycles 252 to 254 of each symbol. The new adc_phase is
driven from the flop that changes at edge A + 256k + 254, and a slip pulse comes
in cycle A + 256k + 254. The ADC applies the phase from the second edge after
that (the interface specification, section 2), so the new phase and the new
offset both take effect for symbol k + 1.

A 40 ppm clock offset between the ends moves the pulse by 0.082 windows a
symbol, which would smear 256 averaged symbols across about 21 windows. The loop
absorbs it with one slip every 12 symbols or so. At 32 lanes the pulse also
moves by about 1.3 windows during the 4,096-cycle detection search (16
symbols), which the fine search takes up. The early and late gates are three
bins wide, so that the pulse stays inside them while it drifts by about a
third of a window over the four symbols of the search. The move limit of four
codes, 0.125 windows a symbol, leaves room to pull in above the drift.

2.5 Slicer and responder
------------------------

Payload bits sit on a grid aligned to the first path. The base cycle c_b is the
first cycle strictly after the cycle of first path done with
((8c + o) >> 3) mod 256 = fp >> 3, and payload starts at
c_p = c_b + 256 × start_symbols. Bit k occupies cycles c_p + kB to
c_p + (k + 1)B - 1, where B is bit_cycles (4 to 255, even for PPM). The offset
of a sample in its slot is u = 8(c - slot start) + s, and a window sum adds the
samples of the slot with window_start <= u < window_start + window_length. A
window sum is at most 2,040 × 63 = 128,520, which fits 17 bits.

OOK compares the window sum against an adaptive threshold, half the sum of the
smoothed one and zero levels. The levels start at lvl1 = OOK_LEVEL and lvl0 = 0
at payload start and are updated after every decision with k = ook_shift. Both
levels are kept as 18-bit unsigned values, and the threshold is half of their
full 19-bit sum::

    decision = sum > ((lvl1 + lvl0) >> 1)
    lvl1 += (sum - lvl1) >>> k      after a 1
    lvl0 += (sum - lvl0) >>> k      after a 0

PPM splits the slot into halves of H = B/2 cycles. sum0 is the window sum with
u measured from the slot start, and sum1 the same window with u measured from
the start of the second half (u - 8H). The decision is sum1 > sum0, and a
decision with the magnitude of sum1 - sum0 below ppm_threshold is flagged and
counted. In both modes the window takes only samples of its own slot or
half-slot, and the OOK window is cut at the slot end. The decision and flag
counts are cleared at payload start. The slicer signals payload done five cycles
after the last sample of the last bit. With no payload bits the payload is not
started at all.

The responder drives tx_trigger high for one cycle, TURNAROUND cycles after the
cycle in which dec_valid carries the frame's last decision. With a turnaround of
0 it fires in that same cycle, because the slicer marks the last decision two
cycles ahead of dec_valid (section 3) and the responder carries it through two
registers. The 20-bit turnaround reaches 1,048,575 cycles (8.74 ms). A frame
without payload bits fires no trigger.

2.6 Receive sequencer
---------------------

A frame starts when CTRL.rx_enable is 1 while the sequencer is idle and armed.
The sequencer becomes armed when it sees rx_enable at 0, so one frame runs for
each change of rx_enable from 0 to 1. A core reset clears the armed state. At
frame start o, the phase, the dropped-word count, the decision counts and
PEAK.valid are cleared and the frame tag is incremented. The states are listed
below with their STATUS.state codes.

====  ==========  ============================================  ========================================
Code  State       Work                                          Next
====  ==========  ============================================  ========================================
0     idle        Waits for a frame start.                      detect
1     detect      Accumulates det_symbols coarse symbols, then  acquire when the peak (signed) is at or
                  runs a detection search. Every search         above DETECT_THRESHOLD, otherwise detect
                  updates DETECT_LAG and DETECT_VALUE.          again. After det_tries failed searches
                                                                (0 means no limit), end with
                                                                detect_timeout.
2     acquire     Starts at the first cycle with c mod 256 = 0  search
                  after the detection decision and accumulates
                  acq_symbols symbols with the timing loop.
3     search      Runs the full search.                         first path, with search_done
4     first path  Finds the first path, writes the log and      payload when payload bits > 0, otherwise
                  pushes the search, peak and timestamp words.  end, with first_path_done
5     payload     Decides the payload bits and flushes the      end
                  last payload word.
6     end         Waits for tx_trigger after a payload, pushes  idle, with frame_done
                  the end-of-frame word and waits until it
                  enters the FIFO.
====  ==========  ============================================  ========================================

A detection timeout ends the frame with an end-of-frame word flagged detect
timeout. Clearing CTRL.rx_enable, or a configuration reset, aborts a running
frame. Let U be the first cycle in which the sequencer sees rx_enable at 0.
STATUS.state reads 0 from U + 1, and every unit stops at U + 2. The accumulator
makes its last bank access at U + 2 and never signals done, and the correlator
makes no further column read, broadcast or result. The first path unit goes
idle, but results already in its input pipeline are written up to U + 3. An
open payload word is flushed, and the end-of-frame word flagged aborted follows.
Every end-of-frame word, normal, timeout or aborted, sets frame_done.

The cycle at which each step starts, and the cycles of the abort, are given as
seen at the ports in the interface specification, sections 5 and 10.

2.7 Report stream
-----------------

The report stream holds an 8-entry FIFO of 64-bit words in front of rpt_data.
Every word carries a 4-bit type, and the word formats, their order and the rules
for a full FIFO are given in the interface specification, section 4. One entry
is kept free for the end-of-frame word, so the MAC stays in step with frames
when words are dropped. The FIFO is the output register on rpt_data and seven
entries behind it. A payload packer collects 56 decisions a word, and frame
start clears it.

2.8 Control
-----------

The AXI4-Lite slave and the register file run on clk_cfg. Configuration fields
are clk_cfg flops read directly by the core logic. The result registers, busy
and state are clk_core flops read directly by the register read multiplexer.
None of these paths has a synchronizer (section 5.1). irq is the registered OR
of the masked status bits. The register map and the memory map are given in the
interface specification, sections 7 and 8.

Each status event is a clk_core flop that holds the event pulse and the pulse of
the cycle before, so it is high for exactly two clk_core cycles and exactly one
clk_cfg edge samples it. Two events of one bit in successive cycles merge into
one. The sticky bit takes (status & ~clear) | event, so an event wins over a
clear in the same cycle.

The memory bridge on clk_core forwards a window access to the unit that owns the
memory, and every unit answers four clk_core cycles after the request. The
units serve such accesses only while the sequencer is idle, and the bridge
sends none otherwise. The unit-local word address is (address - base) >> 2.
The results and log windows both belong to the first path unit and count from
0x4000, so the log starts at local word 0x800. A write with a partial byte
strobe is a read, a merge and a full write, because the unit ports carry no byte
mask.

The slave and the bridge exchange a request and a response by toggles. For a
memory access the slave toggles its request flag and holds the write flag, unit,
local address, data and strobe stable until the response is taken. The bridge
acts at the first clk_core edge after the handshake at which the request toggle
differs from the last one it saw and both ready flags are 1. It holds its
response toggle, error flag and read data stable until the next request. The
ready flags cover the resets as follows:

* core_ready is the second of two clk_core flops that are 0 in reset. It rises
  two clk_core cycles after the core domain leaves reset and stays low for at
  least three clk_core cycles, so clk_cfg always sees it low. While it is low
  the slave raises no ready and ends a memory access, or a handshake taken at
  that edge, with SLVERR and read data 0.
* cfg_ready is a clk_cfg flop that is 0 in reset. While it is low the bridge
  abandons an access in flight, with no merged write and no response.

2.9 Frame marker
----------------

Without a marker, the timestamp and the payload grid count from the first path
in the last acquired symbol (sections 2.3 and 2.5). Which preamble symbol that
is depends on the number of detection tries, so two identical frames detected
on different tries give timestamps that differ by whole symbols (DR-16). From
release 1.1 the block can search for the start-of-frame delimiter (SFD) and tie
the timestamp and the first payload bit to the symbol after it, the marker. The
search is on when DELIMITER.length is 1 to 8, and values above 8 act as 8. With
length 0, the reset value, the block works exactly as release 1.0.

Symbol positions. After the fine search the tracked bin t holds the pulse of
chip 0, and chip j lies at bin t + 32j. A sample registered in cycle c, with
slot s and the offset o in force for it, has the position::

    r = (8 (c mod 256) + s + o - t) mod 2048

Within one acquisition-aligned period of 256 cycles r takes every value once,
so each period holds exactly one sample with r = 0, an anchor. A sample is a
hit when (r + 1) mod 32 is 0, 1 or 2, and it then belongs to chip
j = ((r + 1) mod 2048) >> 5, the three bins around t + 32j. Only hits of chips
0 to 31 are used.

Symbol decisions. Let P and N be the numbers of +1 and -1 chips among chips 0
to 31 of the code register loaded for the searches, and E+ and E- the sums of
the hits of those chips over one symbol. The decision is 1 (an inverted
symbol) when N E+ < P E-, and 0 otherwise. Weighting by the chip counts takes
out the noise floor, which would otherwise favour the more numerous sign. The
symbol sum N E+ - P E- is a signed 19-bit value, since E+ and E- are at most
3 x 63 x 32 = 6,048. A code with P or N at 0 decides every symbol as 0, so the
search needs at least one chip of each sign among chips 0 to 31.

The frame marker registers P and N one cycle after the code register, which
loads only as a search starts, long before the first counted decision. It
registers each chip's bin sum and its signed weight: N for a +1 chip, -P for
a -1 chip and 0 otherwise. In the next cycle it adds their product into the
symbol sum, as seven partial products in carry-save form with one final
carry-propagate adder. The sum thus takes each chip in the cycle after its
bins, so it is complete when the decision reads it. These registers keep the
popcount and the multiplier out of the cycle of the bin selection. The
carry-save sum keeps the multiply-add within one cycle. Both were added after
ECO runs whose worst paths ran through them (section 7.5).

A decision is made in cycle X = x + 1, where x is the first cycle whose slot
0 sample has r from 1,000 to 1,008. That lies midway between the bins of chips
31 and 32, and no hit lies between r = 994 and r = 1,022, so a decision never
splits a chip. After a -1 slip the next cycle can hold r from 1,000 to 1,008
again, and it starts no second decision. The sum restarts after each decision.

Symbol counting. Decisions are counted from the first one taken after an
anchor at or after cycle A + 256M, the end of acquisition (M acquired
symbols), and every decision after it is counted. The search runs from the end
of acquisition until it finds the delimiter or gives up.

Delimiter match. The counted decisions shift into a history with the newest in
bit 0. The delimiter is found at counted decision k when k >= L and the last L
decisions equal DELIMITER.pattern[L-1:0], where L is the delimiter length.
The first delimiter symbol is pattern bit L - 1, which must be 1, and the last
is bit 0. The marker is the symbol after the last delimiter symbol.

One wrong preamble decision completes a pattern early when the pattern equals
1, then d - 1 zeros, then its own first L - d bits, for some d from 1 to L - 1.
The marker is then d symbols early. At L = 4 only 1011, 1100, 1101 and 1110 are
free of this, and at L = 8 120 of the 128 patterns with bit 7 set.

Giving up. The search gives up with a delimiter timeout at counted decision
T = DELIMITER.timeout + 1 when that decision does not complete the delimiter,
so T must be at least L. A delimiter that completes on decision T is found.
The search also gives up as soon as the counted decisions hold more 1s than the
pattern plus one. This ends a search whose delimiter was missed before the
payload's decisions can match the pattern by chance, and still allows one
wrong preamble decision.

Tracking. With CTRL.loop_enable set, the timing loop of section 2.4 goes on
updating after windows M - 1, M and later while the search runs, so that t
keeps the pulse through the preamble left after acquisition. The last update
is the one whose first cycle (252 of its period) comes at or before the cycle X
of the decision that ends the search, and o and the phase hold from then on. With loop_enable clear
the pulse drifts by 0.082 windows a symbol at 40 ppm, and decisions fail about
30 symbols after the fine search. With the search on, acq_symbols should be at
least 64. A shorter profile shows the pulse before the loop has pulled it onto
t, while the marker's timestamp uses the offset and phase after the pull-in,
about 1.8 windows apart at +40 ppm and M = 8.

First path and timestamp. The sequencer starts the first path (fp_go) in
cycle x + 3 of a decision at which the full search has ended (R < x) and the
delimiter has been found, at that decision or an earlier one. When x + 3 falls
in cycles 252 to 255 of a period, fp_go waits for cycle 0 of the next, so that
the offset and phase that the unit samples are those of the marker. The first
path unit then runs as in section 2.3 with the X of the decision that found
the delimiter in place of S, which places the peak at the one
sample with bin peak among the 2,048 samples from 8X on::

    n_pk = 8X + ((peak - o_L - 8X) mod 2048)

The marker's anchor lies about 1,030 samples into them, so neither a slip nor
the period edge moves the timestamp by a symbol, and n_fp follows as in section
2.3. The log entry, TIMESTAMP and the timestamp word carry this value.

Payload grid. The first path is done at most 80 cycles after fp_go, at least 38
cycles before the first path of the next symbol. The base cycle c_b of section
2.5 is therefore in the marker symbol when the delimiter was found at the
decision that starts the first path. When it was found earlier, because the full
search had not ended, e counts the decisions after the one that found it up to
the one that starts the first path, c_b is e symbols later, and the slicer
counts start_symbols - e symbols from c_b. The first payload bit is thus
start_symbols symbols after the marker's base cycle in every case. When e >
start_symbols that start has passed. The payload is then not sliced, no payload
word and no trigger follow, and the end-of-frame word carries payload missed
(only with payload bits). The full search ends R - A - 256M = 4,203 cycles,
about 16.4 symbols, after acquisition, so a frame keeps its payload when its
delimiter ends no more than start_symbols symbols before that.

Giving up, abort and resets. After a delimiter timeout the frame ends once the
full search has ended. The first path and payload are not run, the sequencer
pushes the end-of-frame word flagged delimiter timeout, and PEAK.valid stays
0, so the frame gives only the detection word and the end-of-frame word. An
abort (section 2.6) stops the search with every other unit at U + 2 and wins
over a match, a timeout and fp_go from U on, and only the end-of-frame word
flagged aborted follows. A core reset clears the search with the rest of the
core domain. A configuration reset aborts the frame and returns DELIMITER to
its reset value, which turns the search off for the next frame. Back-pressure
on rpt_data does not stall the search, since the report FIFO only receives
words (section 2.7).

Size. The search adds the symbol sum, the decision history and counts, the
match and end flags and the DELIMITER register, whose cell area from a trial
synthesis is given in section 7.5. It does not change the decision latency of
section 3, the search span or the search overhead of section 2.2.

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
X + 2  threshold or PPM compare, decision and last-bit mark     west band
       registered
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
sign-extended to 32 bits and stored two to a word. The result of lag l is in
u_result0 when l is even and u_result1 when it is odd, at word (l >> 1) & 511,
in bits 31:0 when l < 1024 and bits 63:32 otherwise. The bit mask lets a half be
written alone. The log holds a 40-bit timestamp and an 8-bit tag for each of 256
frame tags. The macros total 849,302 um2.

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
clk_cfg   north      60 MHz (16.666 ns)  25 MHz (40 ns)  divided from the clk_core source, rising
                                                         edges on every other clk_core rising edge
========  =========  ==================  ==============  =========================================

The constraints write the clk_cfg period as 16.666 ns, exactly twice 8.333 ns.
Written as 16.667 ns, the two periods have no short common multiple, and the
timer pairs edges 1 ps apart on the paths between the clocks.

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
to the clk_core insertion delay at the crossing registers. The tree stage
matches the two on placement estimates, which put clk_core 0.30 ns later than
the routed extraction did (run signoff-1), so the ECO stage on the routed
database takes delay buffers out of the clk_cfg root, or adds them, until the
mean arrivals at the slow corner match on the extracted parasitics. Hold that
remains on crossing bits is repaired with the delay cell. The SRAM clock pins are clocked
early (section 4).

The clock trees are held to the targets below at the slow and fast corners.
The first two are measured by the project's clock script on the routed
database, and the lead by the clock tree stage.

===============================================================  ===============
Target                                                           Limit
===============================================================  ===============
Spread of clock arrival over the port registers of each clock    at most 0.35 ns
clk_cfg mean arrival against clk_core at the crossing registers  within 0.15 ns
SRAM clock lead over the registers that feed and read them       at least 0.4 ns
                                                                 at fast
===============================================================  ===============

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
the ports is in the interface specification, section 11.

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

A flop clears through its reset pin (the RESET_B to Q arc), after the
synchronizer's edge and the reset tree, which is about one clk_core period
deep at the slow corner. These clear arcs are timed like data arcs in release
1.4's flow and by the project's reset assertion report
(checks/reset_assertion.tcl), in func mode by the rules below and in both modes
at the slow and fast corners. The sign-off command leaves them out (section 10).

* Inside a domain the clear of a flop's fan-in has two cycles. The flop is
  itself in reset at the first edge after the synchronizer output falls,
  because the recovery check holds the reset tree under a period, and it
  samples again no earlier than the second edge, when a reset of one cycle is
  released.
* Into the other domain a clear is an ordinary single-cycle path, which must
  meet timing.
* The configuration fields that the core reads through deep logic (CTRL,
  DETECT_THRESHOLD, ACQUIRE, FIRST_PATH.window, PAYLOAD.payload_bits and
  PAYLOAD.start_symbols, SLICER.ppm_threshold, DELIMITER.pattern and
  DELIMITER.length) reach the core through multiplexers that select their
  reset values while the configuration synchronizer output is low. The core
  therefore sees the reset values from the edge at which the domain enters
  reset, on a timed path, and never sees the later clear of the fields' flops.
* Every SRAM enable (A_MEN, B_MEN) is ANDed with the core synchronizer output,
  so a macro is off from the first edge after the core domain enters reset and
  ignores the clears of its address, data and write flops.
* dec_valid, tx_trigger, rpt_valid and adc_phase are ANDed with the core
  synchronizer output in the same way. rpt_data and dec_bit count only with
  their strobes, and scan_out is read only in shift mode.
* In shift mode the gates and multiplexers are open and the ports drive the
  cleared flops directly. Every scan flop samples SCD while scan_en is 1, and
  the tester holds both resets steady while it shifts and compares, so no clear
  is captured or observed.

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
sg13g2_sdfrbp_2), but for the tied-off spare flops of release 1.3 (section
7.6). The synchronizer flops have their reset tied inactive. The
flops form nine chains, eight on clk_core and one on clk_cfg, with scan_in and
scan_out bit 8 on the clk_cfg chain. No chain crosses a clock domain, because
the approved list has no lockup latch, and no chain ends on the first stage of a
synchronizer. scan_out is tied to 0 in the RTL because the chains are stitched
in the layout. The block has 7,594 flops, 296 of them on clk_cfg, so each
clk_core chain holds 912 or 913 flops and shifts in about 37 us at 25 MHz.

Each clk_core chain takes the flops of one vertical strip of the core, west to
east, in a nearest-neighbour walk from its scan input. A hop into or out of a
profile bank channel is measured through the channel's mouth, so that a chain
enters and leaves a channel there. Once the clock tree is built, each chain is
ordered again over its own flops, and a flop clocked later than the current
one counts as 500 um further away for each 0.1 ns, so that shift hold needs
few delay cells. Ordered by placement alone, 396 of the 643 delay cells after
the tree served shift hold (run exp-6).

Clock gates are sg13g2_slgcp_1 behind the clock_gate wrapper, with the test
enable on scan_en so that every gate is open during shift. The gates are:

* one for each correlator lane,
* one for each circular and shadow buffer,
* one for the correlator bank as a whole while it is not searching,
* one for the first path result logic while it is idle,
* one for the slicer outside payload,
* one for the profile adders while they are not accumulating.

Gated flops keep their asynchronous reset.

6.1 Clock gates of release 1.2
------------------------------

Release 1.2 adds 14 clock gates, two on clk_cfg and twelve on clk_core, which
stop the clock of 1,925 register bits (1,883 flops after synthesis) while they
have nothing to load. They are listed below, with flop counts from the RTL bit
widths and, in parentheses, the synthesized count where synthesis removes
constant bits.

===================================  ====================================  ====================================  ==============================================
Gate                                 Enable                                Group                                 Why the group holds while closed
===================================  ====================================  ====================================  ==============================================
u_axi_lite_slave.u_request_gate      transfer accepted, step is ACCEPT     request write, unit, address, write   They load only in ACCEPT, and the register
                                     (step)                                data and strobe, 52 flops (51) on     file and the memory bridge read them until the
                                                                           clk_cfg                               next transfer.
u_register_file.u_field_gate         register write (reg_write)            read-write configuration fields, 208  A field loads only on a write to its address,
                                                                           flops on clk_cfg                      and the core units and the read multiplexer
                                                                                                                 read the held values.
u_memory_bridge.u_bridge_gate        access active, new request toggle or  access state, unit select, address,   Nothing loads without a request or an access,
                                     configuration side in reset (active,  write data, response and request      and the units and the AXI slave read the held
                                     request_toggle, request_seen,         pulses, 89 flops                      address, data and response.
                                     cfg_ready)
u_receive_sequencer.u_ctl_gate       step not IDLE, start possible, or     step, tag, tries, search counter,     In IDLE without a start every pulse is already
                                     abort or end-word pulse high (step,   frame pulses, payload flags and       low, and the units and the register file read
                                     rx_enable, armed, abort, eof_push)    decision counts, 75 flops             the held step, tag and counts.
u_receive_sequencer.u_word_gate      step is DETECT_START, DETECT_DECIDE,  report and end-of-frame words,        Each register loads only in these steps, and
                                     ACQUIRE_ALIGN, SEARCH, MARKER,        detection and search results,         the units, the report stream and the register
                                     FIRST_PATH, REPORT, TRIGGER or ABORT  accumulation settings, tracked bin,   file read the held values in the others.
                                     (step)                                first path base and timestamp tag,
                                                                           258 flops (220)
u_profile_accumulator.u_timing_gate  accumulation start or run, frame      run flag, symbol counts, coarse       Nothing loads outside a run or a slip, and the
                                     start, or slip in progress            flag, last symbol, offset and lead    banks, the timing loop, the first path and the
                                     (acc_start, run_q, frame_start,       offset, 52 flops                      slicer read the held offset.
                                     slip_up, slip_down, pending_up_q,
                                     pending_down_q, up_lead_q,
                                     down_lead_q)
u_profile_accumulator.u_window_gate  profile window request (mem_req)      window bank, word and write data of   They load only on a window request, and only
                                                                           the four bank adders (42 each) and    the bank ports read them, in the access that
                                                                           the bank select, 170 flops            follows.
u_profile_accumulator.u_rdata_gate   window read data due (mem_valid_q3)   window read data, 32 flops            The data loads only with mem_valid_q3, and the
                                                                                                                 memory bridge reads it with the acknowledge.
u_timing_loop.u_loop_gate            frame start, abort, acquisition       run and symbol counts, window sums,   Nothing loads outside acquisition and an
                                     start or run, search end, update      tracked bin, loop filter, phase and   update, and the ADC, the frame marker and the
                                     due, filter step or slip              slips, 279 flops (276)                early and late gates read the held phase and
                                     (loop_clock_on)                                                             bin.
u_frame_marker.u_marker_gate         delimiter search on or just turned    symbol sum and decision registers,    Nothing loads with the search off and no frame
                                     off, frame start, abort, acquired,    42 flops                              event, and the sequencer reads the held found,
                                     counting or ready (search_on,                                               ready and timeout flags.
                                     search_on_q, frame_start, abort,
                                     acquired, counting_q, ready_q)
u_report_stream.u_store_gate         frame start, push, end word pushed    seven 64-bit entries, write pointer,  Every write, drop and clear needs one of
                                     or pending, flush pending or packer   end-of-frame word and drop count,     these, and the output register and the
                                     full (store_enable)                   516 flops                             register file read the held entries and count.
u_report_stream.u_out_gate           output valid or a word stored         output register, valid flag and read  Nothing loads with the store empty and
                                     (rpt_valid, store_count)              pointer, 68 flops                     rpt_valid low, and the report port holds its
                                                                                                                 last word with rpt_valid low.
u_report_stream.u_pack_gate          frame start, slicer decision, flush   packer bits, count and flush flag,    Nothing loads without a decision or a flush,
                                     requested or pending, or packer full  63 flops                              and the store reads the packer only when a
                                     (frame_start, dec_strobe, pay_flush,                                        word is emitted.
                                     flush_pending, pack_count)
u_responder.u_count_gate             counting, or last decision in the     turnaround count and counting flag,   The count loads only from the last bit on, and
                                     slicer (counting_q, last_decision)    21 flops                              the trigger logic reads it only while
                                                                                                                 counting.
===================================  ====================================  ====================================  ==============================================

The gates of release 1.0 (bank, lanes, column buffers, first path, slicer and
profile adders) keep their enables and their groups unchanged.

Every gate takes scan_en as its test enable, so every gate is open in shift.

Every new enable is an OR or a decode of flops and its domain's reset, and no
other block input port reaches it combinationally. In shift mode the reset
synchronizers are bypassed, so rst_core_n and rst_cfg_n reach the gate latches
of their domains as port paths there. The tester holds both resets steady in
shift, and every gate is open by scan_en anyway. rpt_ready is left out of the output gate's
enable, because the output register holds by its own condition while rpt_ready
is low. The packer and count gates take the slicer's dec_valid and last_bit
flops, brought in on two new ports (dec_strobe and last_decision), rather than
frame_dec_valid and frame_last_bit, which the sequencer forms from them with
payload_open. Three enables use clk_cfg flops. The sequencer's control gate
takes rx_enable, the marker gate takes a decode of the DELIMITER length field
(search_on), and the bridge gate takes request_toggle and cfg_ready. These
reach the gate latches as single-cycle paths between the clocks (section 5.1).
The slicer gate still takes pay_go, a combinational decode in the sequencer, as
in release 1.0.

The gated flops keep their asynchronous reset. Every new enable contains
!rst_n, so each new gate is open while the reset of its domain is asserted. The
release 1.0 enables have no reset term.

The patch removes no flop. It adds one (search_on_q in the frame marker), which
keeps the marker gate open for the cycle after the delimiter search is turned
off, so that the symbol sum clears. Where a group loaded under exactly its
gate's enable, the hold multiplexer is removed. This applies to 218 bits: the
request write, unit and address (16), the window request registers of the
accumulator and its four bank adders (170) and the window read data (32). The
other groups keep their own load conditions behind the gate. Registers that
load while their module's gate would be closed stay on the free clock, for
example armed in the sequencer and restart_q in the timing loop. The modules
whose enable is an OR of several terms carry simulation checks, excluded from
synthesis, that flag a load in a cycle with the gate closed.


6.2 Power of release 1.2
------------------------

The gates bring the sustained workload's power at the typical corner from
33.22 mW in release 1.1 (run full-1.1) to 21.21 mW (run lp-3-signoff), against
a target of at most 26.5 mW. The final implementation (run lp-4-signoff), which
sizes six cells after the route, reads 21.210 mW against lp-3's 21.209 mW, with
the same split to two decimals. Before the route, the project's own estimate
on the clock tree database reads 21.39 mW (run est-power-1). The sign-off
command's power figure is split by cell kind below. The SRAM figure rests on the typical-only SRAM model and is
an estimate. The first implementation of release 1.2 (run lp-1-signoff) drew
20.90 mW. The leaf buffers and port register delay chains that its clock slew
and port skew needed add 0.31 mW. These figures average the whole workload
run, about half of which lies outside the frame; section 6.4 gives both
releases' power in the frame window.

=====================  ===========  ===========
Part                   1.1 (mW)     1.2 (mW)
=====================  ===========  ===========
Flops                  16.05        8.49
Clock buffers          12.18        7.86
Clock gates            0.08         0.11
Logic                  2.38         2.23
SRAMs                  2.52         2.52
Total                  33.22        21.21
=====================  ===========  ===========

6.3 Flop and clock power by unit
--------------------------------

Release 1.1 (run power-e1, 33.22 mW) and release 1.2 (run power-lp3, 21.21 mW) are
compared below on the sustained workload at the typical corner, with the
activity of the sign-off command's own simulation of the workload test (530
us). The flops draw 16.05 and 8.49 mW, of which their clock pins draw 13.41 and
5.80 mW, and the clock tree draws 12.27 and 7.97 mW. These totals equal the
command's sequential and clock figures of each run to within 1e-12 mW.
Run power-e1 is the power check alone on release 1.1's database, built again
from a clean checkout with the figures of full-1.1, and run power-lp3 the
same on the database of lp-3. The tables are written by checks/power_table.py.
The command adds each flop's unconditional clock-pin power table to its
state-dependent ones. If the cell library means the unconditional table as a
default only, the clock-pin power is overstated by about 7.4 mW in release 1.1
and 3.3 mW in release 1.2.

The flops of each unit are listed below. The clocked share is the share of its
clock's cycles in which a flop's clock pin pulses, and the load share the share
in which the flop takes data. A flop without an enable takes data at every
pulse, so its load share is its clocked share, and a flop with an enable takes
data at a pulse with the enable on. The enables are counted in a simulation of
the workload test on a generic netlist of each release's RTL, which the flow's
synthesis script maps up to the cell library. Register power is the whole power
of the flops, and the clock-pin power is the part drawn by their CLK pins. It
is computed from the cell library at each pin's slew and activity as the
command computes it. For the 1,767 and 1,574 flops whose other pins never
toggle, it equals the command's internal power of the flop to within 0.0001%.
The correlator bank is split into its lanes, its column buffer (u_buffer_a),
its control and schedule (u_control) and its other registers, and (top) holds
the flops outside the units.

============================  =====  =====  =======  =======  =======  =======  =========  =========  ========  ========
Unit                          Flops  Flops  Clocked  Clocked  Load     Load     Clock pin  Clock pin  Register  Register
                              1.1    1.2    1.1 (%)  1.2 (%)  1.1 (%)  1.2 (%)  1.1 (mW)   1.2 (mW)   1.1 (mW)  1.2 (mW)
============================  =====  =====  =======  =======  =======  =======  =========  =========  ========  ========
u_axi_lite_slave              99     99     100.00   51.87    10.91    10.91    0.230      0.119      0.242     0.132
u_cfg_reset_sync              2      2      100.00   100.00   100.00   100.00   0.005      0.005      0.005     0.005
u_core_reset_sync             2      2      100.00   100.00   100.00   100.00   0.010      0.010      0.011     0.010
u_correlator_bank lanes       1,600  1,600  8.12     8.12     8.12     8.12     0.650      0.650      1.191     1.188
u_correlator_bank u_buffer_a  2,048  2,048  12.88    12.88    12.88    12.88    1.173      1.173      2.107     2.112
u_correlator_bank u_control   86     86     13.24    13.24    10.40    10.40    0.053      0.053      0.076     0.077
u_correlator_bank other       350    350    13.07    13.07    5.47     5.47     0.231      0.231      0.260     0.262
u_first_path                  872    872    19.86    19.86    9.32     9.32     0.804      0.805      0.868     0.869
u_frame_marker                73     74     100.00   43.25    69.86    43.25    0.363      0.151      0.394     0.181
u_memory_bridge               91     91     100.00   21.17    10.71    6.28     0.389      0.084      0.399     0.094
u_profile_accumulator         560    560    72.69    29.88    32.32    29.21    1.945      0.733      2.568     1.353
u_receive_sequencer           332    332    100.00   26.93    30.74    16.49    1.586      0.432      1.590     0.436
u_register_file               215    215    100.00   3.32     3.26     3.26     0.555      0.017      0.556     0.017
u_report_stream               651    651    100.00   0.66     1.39     0.16     3.079      0.022      3.080     0.023
u_responder                   23     23     100.00   9.14     13.46    9.13     0.119      0.011      0.119     0.011
u_slicer                      283    283    28.85    28.85    24.54    24.54    0.395      0.395      0.439     0.443
u_timing_loop                 330    330    100.00   37.93    25.73    23.93    1.473      0.556      1.591     0.682
(top)                         80     80     100.00   100.00   100.00   100.00   0.350      0.351      0.553     0.594
Total                         7,697  7,698  39.12    16.73    14.49    13.15    13.412     5.799      16.049    8.488
============================  =====  =====  =======  =======  =======  =======  =========  =========  ========  ========

The clock tree cells are listed below by level, counted in cells from the clock
port. A cell's power includes the switching power of the clock net that it
drives. The nets driven by the clock ports themselves have no driving cell and
are not counted. At its first levels, clk_cfg runs through a chain of single
buffers (25 and 19 levels), mostly the delay buffers that match its insertion
delay to that of clk_core (section 5.1).

========  =====  ==============  =====  =====  ========  ========
Clock     Level  Master          Cells  Cells  Power     Power
                                 1.1    1.2    1.1 (mW)  1.2 (mW)
========  =====  ==============  =====  =====  ========  ========
clk_core  1      sg13g2_buf_8    2      2      0.032     0.031
clk_core  2      sg13g2_buf_8    5      5      0.135     0.108
clk_core  3      sg13g2_buf_8    6      5      0.107     0.128
clk_core  4      sg13g2_buf_8    7      6      0.142     0.112
clk_core  5      sg13g2_buf_8    8      7      0.139     0.109
clk_core  6      sg13g2_buf_8    8      7      0.122     0.121
clk_core  6      sg13g2_slgcp_1  1      -      0.005     -
clk_core  7      sg13g2_buf_8    8      8      0.111     0.136
clk_core  8      sg13g2_buf_8    9      8      0.139     0.176
clk_core  8      sg13g2_slgcp_1  -      1      -         0.002
clk_core  9      sg13g2_buf_8    8      10     0.081     0.107
clk_core  9      sg13g2_slgcp_1  -      1      -         0.002
clk_core  10     sg13g2_buf_8    7      11     0.076     0.107
clk_core  10     sg13g2_slgcp_1  -      2      -         0.005
clk_core  11     sg13g2_buf_8    21     16     0.171     0.127
clk_core  11     sg13g2_slgcp_1  -      1      -         0.003
clk_core  12     sg13g2_buf_8    69     21     0.404     0.142
clk_core  12     sg13g2_slgcp_1  -      2      -         0.005
clk_core  13     sg13g2_buf_8    6      47     0.089     0.201
clk_core  14     sg13g2_buf_8    7      107    0.092     0.271
clk_core  14     sg13g2_slgcp_1  2      2      0.005     0.004
clk_core  15     sg13g2_buf_8    10     139    0.098     0.549
clk_core  15     sg13g2_slgcp_1  3      3      0.007     0.006
clk_core  16     sg13g2_buf_8    14     529    0.110     1.402
clk_core  16     sg13g2_slgcp_1  -      3      -         0.008
clk_core  17     sg13g2_buf_8    21     327    0.132     1.015
clk_core  17     sg13g2_slgcp_1  -      22     -         0.047
clk_core  18     sg13g2_buf_8    45     133    0.255     0.315
clk_core  18     sg13g2_slgcp_1  -      10     -         0.020
clk_core  19     sg13g2_buf_8    142    322    0.665     0.596
clk_core  19     sg13g2_slgcp_1  -      3      -         0.006
clk_core  20     sg13g2_buf_8    273    111    1.187     0.267
clk_core  21     sg13g2_buf_8    444    52     1.327     0.453
clk_core  21     sg13g2_slgcp_1  13     -      0.027     -
clk_core  22     sg13g2_buf_8    93     68     1.606     0.877
clk_core  22     sg13g2_slgcp_1  19     -      0.040     -
clk_core  23     sg13g2_buf_8    383    12     4.137     0.151
clk_core  24     sg13g2_buf_8    160    -      0.207     -
clk_cfg   1      sg13g2_buf_8    1      1      0.005     0.005
clk_cfg   2      sg13g2_buf_8    1      1      0.005     0.005
clk_cfg   3      sg13g2_buf_8    1      1      0.006     0.005
clk_cfg   4      sg13g2_buf_8    1      1      0.006     0.005
clk_cfg   5      sg13g2_buf_8    1      1      0.006     0.005
clk_cfg   6      sg13g2_buf_8    1      1      0.005     0.005
clk_cfg   7      sg13g2_buf_8    1      1      0.006     0.005
clk_cfg   8      sg13g2_buf_8    1      1      0.005     0.006
clk_cfg   9      sg13g2_buf_8    1      1      0.005     0.005
clk_cfg   10     sg13g2_buf_8    1      1      0.005     0.005
clk_cfg   11     sg13g2_buf_8    1      1      0.005     0.005
clk_cfg   12     sg13g2_buf_8    1      1      0.005     0.006
clk_cfg   13     sg13g2_buf_8    1      1      0.005     0.005
clk_cfg   14     sg13g2_buf_8    1      1      0.005     0.005
clk_cfg   15     sg13g2_buf_8    1      1      0.005     0.005
clk_cfg   16     sg13g2_buf_8    1      1      0.006     0.006
clk_cfg   17     sg13g2_buf_8    1      1      0.005     0.006
clk_cfg   18     sg13g2_buf_8    1      1      0.006     0.006
clk_cfg   19     sg13g2_buf_8    1      1      0.005     0.010
clk_cfg   20     sg13g2_buf_8    1      2      0.005     0.014
clk_cfg   21     sg13g2_buf_8    1      3      0.006     0.019
clk_cfg   22     sg13g2_buf_8    1      2      0.006     0.012
clk_cfg   22     sg13g2_slgcp_1  -      1      -         0.001
clk_cfg   23     sg13g2_buf_8    1      2      0.006     0.005
clk_cfg   23     sg13g2_slgcp_1  -      1      -         0.001
clk_cfg   24     sg13g2_buf_8    1      10     0.009     0.013
clk_cfg   25     sg13g2_buf_8    1      45     0.015     0.041
clk_cfg   26     sg13g2_buf_8    4      24     0.028     0.124
clk_cfg   27     sg13g2_buf_8    8      4      0.100     0.022
clk_cfg   28     sg13g2_buf_8    47     -      0.343     -
Total                            1,878  2,116  12.267    7.967
========  =====  ==============  =====  =====  ========  ========

The same cells are listed below by kind. A buffer behind a gate is one below a
clock gate, nested or not, and a buffer on the free clock runs at every cycle
of its clock.

=========================  =====  =====  ========  ========
Kind                       Cells  Cells  Power     Power
                           1.1    1.2    1.1 (mW)  1.2 (mW)
=========================  =====  =====  ========  ========
Buffers on the free clock  632    312    9.451     4.379
Buffers behind a gate      1,208  1,752  2.733     3.478
Clock gates                38     52     0.083     0.111
Total                      1,878  2,116  12.267    7.967
=========================  =====  =====  ========  ========

The same cells are listed below by master.

==============  =====  =====  ========  ========  =========  =========  ========  ========
Master          Cells  Cells  Internal  Internal  Switching  Switching  Total     Total
                1.1    1.2    1.1 (mW)  1.2 (mW)  1.1 (mW)   1.2 (mW)   1.1 (mW)  1.2 (mW)
==============  =====  =====  ========  ========  =========  =========  ========  ========
sg13g2_buf_8    1,840  2,064  6.755     4.507     5.427      3.348      12.184    7.856
sg13g2_slgcp_1  38     52     0.075     0.101     0.008      0.009      0.083     0.111
Total           1,878  2,116  6.830     4.608     5.435      3.357      12.267    7.967
==============  =====  =====  ========  ========  =========  =========  ========  ========

The flops, the clock tree and the other cells add up to each run's power figure
as listed below.

===========  ========  ========
Part         1.1 (mW)  1.2 (mW)
===========  ========  ========
Flops        16.049    8.488
Clock tree   12.267    7.967
Other cells  4.909     4.753
Total        33.224    21.209
===========  ========  ========

6.4 Power in the frame
----------------------

The workload bench run prints FIGURE workload_start_ns and FIGURE
workload_end_ns, the first and last instants of the frame that it receives.
In the sign-off command's simulation of the run they are 1,575 ns and
255,145 ns of 529,967 ns, so 48% of the run lies in the frame; the rest is
set-up, the code table load and idle time after the frame (DR-52). The power
check of each release was run again with that window, on release 1.1's
database (run frame-1.1) and release 1.2's (run frame-1.2, on lp-4's
database), beside their whole-run figures. The parts are taken from each
run's instance power by checks/power_parts.py. The SRAMs are read and
written in the frame only, so their estimate grows most.

=====================  ============  ============  ============  ============  ============  ============
Part                   1.1 whole     1.1 frame     1.2 whole     1.2 frame     1.3 whole     1.3 frame
                       (mW)          (mW)          (mW)          (mW)          (mW)          (mW)
=====================  ============  ============  ============  ============  ============  ============
Flops                  16.05         20.87         8.49          13.70         8.50          13.72
Clock buffers          12.18         14.31         7.86          10.61         7.90          10.67
Clock gates            0.08          0.10          0.11          0.13          0.11          0.13
Logic                  2.38          3.07          2.23          2.91          2.27          2.95
Spares                 none          none          none          none          below 0.01    below 0.01
SRAMs                  2.52          10.45         2.52          10.45         2.52          10.45
Total                  33.22         48.80         21.21         37.80         21.31         37.92
=====================  ============  ============  ============  ============  ============  ============

In the frame, release 1.2 saves 22.5% against release 1.1 (48.80 to
37.80 mW), against 36.2% over the whole run: the gated groups load more
often while a frame is received, and the idle half of the run earned full
gating credit. From release 1.3 on, the sign-off's power figure is the
frame's, since that is the power that the chip sees while the block
receives. Release 1.3's target is release 1.2's frame figure (37.802 mW,
run frame-1.2) and 4% for the spares' leakage and the transition repair, at
most 39.31 mW. Its whole-run figure is given beside it against release
1.2's 21.21 mW (runs signoff-s3 and whole-1.3). It draws 37.92 mW in the
frame, 0.3% over release 1.2, and 21.31 mW over the whole run, 0.5% over;
the spares and their tie cells draw 0.17 uW of leakage. The rest comes
from the new clock trees (0.04 mW over the whole run, 0.06 mW in the frame)
and from the logic's larger and added buffers, which hold every net to the
transition bar (0.04 mW in either).

============
7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle twice as long west to east as it is high, at 52%
utilization. Utilization is the area of the standard cells (without fill, decap
and tap cells) plus the macros, over the core area, measured on the final
database. The 52% is a ceiling, judged without rounding, so the standard cells
and macros may take at most 1,798,069 um2 of the 3,457,825 um2 core, and with
the macros' 849,302 um2 the standard cells at most 948,767 um2. The outline was fixed at RTL freeze (commit 4c192f1) from the area
measured after the clock tree of the frozen RTL, 933,400 um2 of standard cells,
with about 1% more for routing repair and the macros' 849,302 um2. Sized for
51.8%, which leaves a little room below 52%, that gives
1,792,300 / 0.518 = 3.46 mm2 of core and a die of 2,664 × 1,332 um. The
outline and its measured areas are listed below.

=================================  ==========================================  ==============================
Quantity                           Value                                       Basis
=================================  ==========================================  ==============================
Die                                2,664 × 1,332 um                            RTL freeze
Core                               10 um inside the die on every side,         RTL freeze
                                   rounded to rows (3.78 um) and sites
                                   (0.48 um), 3,457,825 um2
Macros                             849,302 um2                                 kit LEF
Standard cells at first synthesis  624,734 um2 (32 lanes)                      first synthesis
Standard cells after the tree      935,600 um2                                 run exp-5, clock tree
Utilization after the tree         51.62%                                      run exp-5, clock tree
=================================  ==========================================  ==============================

The first floorplan, sized from estimates before synthesis, was 2,630 × 1,315
um. All coordinates below are die coordinates, with the origin at the
south-west corner of the die.

7.2 Macro placement
-------------------

The macros sit in four corner stacks, so that the west and east edges stay open
in their middle for the ADC and MAC ports. Each stack starts in its core corner
and grows toward the middle of its edge. Every macro has its signal pins on
Metal2 along one long side, which is the south side in R0 and the north side
after MX. Each pair of a stack faces its pins into a 120 um channel between the
two macros. The profile banks' port registers, read registers and adders are
placed in the channel that their bank faces, and the west channels hold no
other logic at global placement. Every net of that logic leaves its channel
through the mouth on the east, which overflowed at 90 um. The placement is
given below.

Placement, the clock tree and timing repair measure a net straight across an
SRAM, while the route into a west channel must go round the stack to its mouth.
Every signal net that reaches a channel from the stack's shadow (west of the
mouth, above or below the channel, the west ports among it) therefore enters
through a buffer just inside the mouth, which drives all of the net's loads in
the channel. The buffers are placed after global placement and again after
scan stitching. Each clock of a channel (the free clk_core and the gated
adder clock) enters through a clock buffer at the mouth as well, under which
the tree builder grows the channel's subtree, and the SRAM clock branch of a
west stack runs to its channel through the mouth. At global route the channel
registers' clock then arrived 0.15 to 0.2 ns earlier than the tree had
estimated (run exp-7), where it had arrived up to about 1 ns later before (run
signoff-1).

===============  =============================  ==================  ===========  ==================================
Macro            Place                          Lower left (um)     Orientation  Pins face
===============  =============================  ==================  ===========  ==================================
u_profile_bank0  north-west corner              10.08, 1,182.25     R0           south, into the north-west channel
u_profile_bank1  below bank0, across the        10.08, 925.28       MX           north, into the north-west channel
                 channel
u_profile_bank3  south-west corner              10.08, 11.34        MX           north, into the south-west channel
u_profile_bank2  above bank3, across the        10.08, 268.31       R0           south, into the south-west channel
                 channel
u_result0        south-east corner              1,869.12, 11.34     MX           north, into the south-east channel
u_result1        above result0, across the      1,869.12, 322.68    R0           south, into the south-east channel
                 channel
u_code_table     north-east corner              1,869.12, 1,200.44  R0           south, into the north-east channel
u_timestamp_log  below the code table, across   2,057.28, 961.66    MX           north, into the north-east channel
                 the channel, against the east
                 side
===============  =============================  ==================  ===========  ==================================

The macros block Metal1 to Metal4, and only Metal5 crosses them. Every macro
side outside the channels and the core boundary has a 30 um halo.

The nets from the band between the west stacks into the channels run about
1 mm round the SRAMs. The flow's repairs hold every net to 1.0 ns of
transition, under the Liberty's 2.5 ns, so that such nets get drivers sized
for their load. At the Liberty's limit buf_1 cells drove 200 to 300 fF at
1.2 to 1.6 ns and set the worst setup and recovery paths (run signoff-3).
The area comes from the tie cells: the SRAMs' tied inputs share one tie cell
among up to eight neighbouring pins of the same value within 20 um, which
takes 1,142 tie cells (8,290 um2) out of the floorplan (run signoff-4).

Three nets of that kind were still missed at sign-off in run signoff-4,
because the repairs estimate the nets that they change from placement: the
core reset into the bank 1 channel, an SRAM data input and an SRAM data
output. The ECO stage therefore repairs them on the routed extraction
before it changes anything else. Each buffer of the two reset trees on a
path within 0.5 ns of its recovery check is sized up, the synchronizer's
side first, for an output slew of 0.3 ns (7 buffers in run signoff-5). Each
SRAM signal pin within three quarters of its limit at the slow corner
(input transition over 0.45 ns against 0.595 ns, output load over 48 fF
against 64 fF) gets a buffer at the pin (27 pins). A clock buffer that
drives more than the fanout limit of 8 gets a copy on the same input that
takes a share of its loads (one, the root of a south-west mouth tree).

7.3 Regions and the correlator ring
-----------------------------------

The west column is 703 um wide and the east column 784 um. Each profile pair's
read-modify-write logic sits in its channel between the facing pin rows.

The rest of the logic is placed without regions, by timing-driven global
placement. The correlator then forms one mass in the middle of the die, with
the first path unit by the east stacks, the report stream and decision
registers toward the east edge and the AXI slave and register file under the
north pins.

The plan placed the correlator lanes as a U-shaped ring open to the east, so
that every rotation and unload hop is to a neighbor, with the sample
registers, the timing loop and the slicer front end in the west band between
the profile stacks (y 375 to 940). That arrangement was built with placement
regions (make place PLACE_REGIONS=ring) and judged at placement against the
present one, as recorded in "Run record: correlator ring floorplan at
placement". The ring cost 39% more wire length and 44% more first-route
overflow than the present floorplan placed the same way, and its worst path
went from -4.00 to -7.80 ns, because the slicer in the west band lay more than
1,100 um from the receive sequencer that starts its payload. The lanes came
closer to their buffer entries, but the rotation hops did not get shorter.
Timing-driven placement could not be run with the regions (RSZ-2008), so the
present floorplan, which the placer arranges for timing, is the one built.

7.4 Pins
--------

The pins are placed by edge as listed below, clear of the macro halos. The spans
are along the edge.

=====  ============================================  ====  ================  ===============
Edge   Ports                                         Pins  Span (um)         Mean pitch (um)
=====  ============================================  ====  ================  ===============
West   clk_core, rst_core_n, adc_energy, adc_valid,  56    y 405 to 910      9.0
       adc_phase
East   dec_bit, dec_valid, tx_trigger, rpt_data,     69    y 514 to 947      6.3
       rpt_valid, rpt_ready
North  clk_cfg, rst_cfg_n, axi_*, irq                123   x 743 to 1,805    8.6
South  scan_en, scan_mode, scan_in, scan_out         20    x 743 to 1,805    53
=====  ============================================  ====  ================  ===============

7.5 Frame marker ECO
--------------------

Release 1.1 adds the frame marker of section 2.9 as a functional ECO on the
routed database of release 1.0. The outline, pins, pin order, ports and the
placement of every released cell are kept. A trial synthesis of the patched
RTL with the flow's synthesis script gives the cell areas below, before scan
replacement and buffering, against release 1.0.

===================  ==================  ==================  ============
Module               Release 1.0 (um2)   Release 1.1 (um2)   Added (um2)
===================  ==================  ==================  ============
frame_marker         0                   13,004              13,004
correlator_bank      25,200              29,500              4,300
register_file        19,200              21,200              2,000
receive_sequencer    29,400              30,600              1,200
Others               604,612             605,168             556
Total                678,412             699,472             21,060
===================  ==================  ==================  ============

The correlator bank's share is the chip lookup and the counts of +1 and -1
chips, and the register file's the DELIMITER register. The weighted decision
costs about 8,000 um2 of the total, against a sign-only decision of the first
trial (11,150 um2 added), and is kept for the reason given in section 2.9. On
the frozen core of 3,457,825 um2 the addition raises the utilization by about
0.6 points from the 51.95% of release 1.0, above the 52% at which the outline
was fixed. The ECO's own utilization goal and the figure after layout are
given in section 10.

The table is revision 2 of the patch. Revision 3 registered the chip counts
and moved the product register of the symbol sum ahead of the multiplier
(section 2.9), after the first routed ECO read -10.45 ns of setup on those
paths. Its multiply-add still missed by 0.55 ns at placement (run eco-r5).
Revision 4 signs the weight and adds the product in carry-save form. Its
synthesis by the same script gives 14,370 um2 for frame_marker and 700,838
um2 in total, 22,426 um2 more than release 1.0 (run eco-r6).

After scan, clock leaves, the repairs before and after the route and hold
buffering, the ECO's database holds 986,201 um2 of cells against release
1.0's 946,946 um2, and the utilization is 53.08% (run eco-r8, measured by the
sign-off command in run eco-fig2 and by the project's layout check).


7.6 Spare cells of release 1.3
------------------------------

Release 1.3 carries spare cells, so that a later fix can be made in the
metal layers alone, on the base layers of the released block. The spares
stand in 43 clusters of 21 cells each, 903 spares in all, which is 2.0% of
the 45,350 placed standard cells of release 1.2 (run lp-4). Every cluster
holds the same mix, given below with the cells that release 1.1's frame
marker change added of each kind (the ECO's netlist report, run eco-r8).
The kinds that change used most (NAND2, OAI21, AOI22, NOR2, XNOR2,
inverters and MUX2) have the larger counts.

=================  ===========  =====  ======  ============================
Kind               Per cluster  Total  Inputs  Added by release 1.1's ECO
=================  ===========  =====  ======  ============================
sg13g2_inv_1       2            86     1       269
sg13g2_inv_4       1            43     1       0
sg13g2_buf_2       1            43     1       0
sg13g2_buf_4       1            43     1       0
sg13g2_nand2_1     3            129    2       881
sg13g2_nor2_1      2            86     2       538
sg13g2_and2_2      1            43     2       158
sg13g2_or2_2       1            43     2       121
sg13g2_xor2_1      1            43     2       189
sg13g2_xnor2_1     1            43     2       358
sg13g2_mux2_2      1            43     3       269
sg13g2_a21oi_2     1            43     3       124
sg13g2_o21ai_1     2            86     3       845
sg13g2_a22oi_1     1            43     4       619
sg13g2_dfrbp_2     1            43     3       130 (as sg13g2_sdfrbp_2)
sg13g2_slgcp_1     1            43     3       0
sg13g2_tielo       6            258    0       not a spare
=================  ===========  =====  ======  ============================

Every kind is on the approved list (section 9). The reset flop is the
approved list's only plain one, and the clock gate is the kind that
release 1.2's gates use. The spares take 12,093 um2 and the tie cells
1,873 um2, 0.40 points of utilization on the frozen core.

The clusters' places are generated by scripts/spare_plan.py from release
1.2's final placement (make spare-plan) and committed as
flow/rxbb_spare/spare_plan.tcl. The clusters start on a grid over the core
and move, by k-means weighted by cell area, to the center of the logic
nearest to each, so that they lie denser where the logic is. The cells of
the correlator bank, slicer, first path, timing loop and profile
accumulator weigh double. Seven more clusters go, one at a time, to the
logic cell farthest from any cluster, which bounds the reach in the thin
logic of the west pin band and the die's edges. Each center is then moved
to the nearest place where the whole cluster fits on the rows, at most
42 um away. The clusters keep out of the following areas.

======================  =======================================================
Area                    Kept out
======================  =======================================================
SRAM                    its box grown by 40 um (the 30 um halo and 10 um more)
West channel mouth      from 60 um inside the channel's east end to 100 um east
                        of it, and 40 um above and below the channel
Core edge               20 um, where the pins enter
Placement blockages     all of them
Other clusters          10 um round each
======================  =======================================================

The clusters fall to the units as follows, each counted to the unit that
most of the cells nearest to it belong to.

=====================  ========  ===========  ==================
Unit                   Clusters  Logic cells  Cells per cluster
=====================  ========  ===========  ==================
correlator_bank        15        16,595       1,106
first_path             8         5,036        630
profile_accumulator    7         3,528        504
report_stream          4         3,409        852
top level              3         4,484        1,495
slicer                 2         2,692        1,346
timing_loop            2         4,351        2,176
memory_bridge          1         535          535
frame_marker           1         1,152        1,152
=====================  ========  ===========  ==================

A cluster is 36.5 um wide and three rows high, with two free sites between
its cells for pin access. Its six tie cells (sg13g2_tielo) drive its own
spares alone, at most eight inputs each, the Liberty's fanout limit. No
logic net is tied from a spare's tie cell, and no spare from the logic's,
so a fix can take any spare input off its tie without touching the logic.
Every input of a spare is tied low, the flop's clock and reset pins and
the clock gate's clock, enable and test enable included. The spare flop
is therefore held in reset with its output low, and the clock gate's output
stays low. The outputs are left unconnected.

The spares are named spare_cNN_KIND_I (spare_c07_nand2_1_2 is the third
NAND2 of cluster 7), their tie cells spare_cNN_tie_I and the tie nets
spare_cNN_tie_I_lo. The placement stage creates them after global
placement and the profile bank moves, at the places of the plan, ahead of
the design repair and legalization, which place the logic round them. They
are fixed (FIRM) and marked dont_touch in the database, cells and tie nets
alike, from that stage on. The repairs, the sizing stage, buffer removal
and legalization leave dont_touch and fixed cells as they are, and fill
takes only free sites. Their supplies are connected before they are marked,
since global_connect skips dont_touch cells.

The clock tree builder and the scan stitching both follow the clock nets
from the clock ports, so neither reaches a spare flop, whose clock pin is
on a tie net. The spare flop has no scan input, so the scan check does not
count it either.

A metal-only fix reaches the spares as follows. The fix takes the spare's
inputs off their tie net and onto the logic nets, and connects its output
to the loads that it drives. It is routed by an incremental global route
over the changed nets, whose old wires are removed first, and a detailed
route. The cells, their places and the fill stay as they are, so only the
routing layers and vias change. The reach of the plan is the largest
distance from any logic cell of release 1.2 to the nearest cluster's
center. Every cluster holds every kind, so it is the same for each kind:
223 um, or 282 um along x and y. The spare-cell report gives the figure on
the final database of release 1.3, from every logic cell's center to the
nearest spare of each kind: 219.0 um (sg13g2_xor2_1) to 237.4 um
(sg13g2_inv_1), or 280.9 to 291.4 um along x and y, and 220.6 um to the
nearest cluster's center (run spare-3, make spare-report). A metal-only
change was tried on a copy of that database (run reach-1): one net in each
west channel, in the correlator and in the east half was taken through a
spare inverter pair and routed in the metal layers alone, with no cell
changed, no DRC violation and no antenna violation, and the sign-off's
frozen (base layers kept), equivalence, DRC and LVS checks passed on it
(run reach-1-sig).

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
clk_cfg, func              16.667 ns, constrained as 16.666 ns (section 5.1)   sign-off timing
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
Outline                    2:1, 52% utilization, 2,664 × 1,332 um die from     the project's utilization script
                           RTL freeze (section 7.1)
Clock trees                section 5.1                                         the project's clock script
Cells                      at most 62,000, reported against 31,000 (31,726     sign-off
                           at first synthesis)
Layers                     signals on Metal1 to Metal5, supply up to           sign-off routing
                           TopMetal1, TopMetal2 unused
Static IR drop             3% (36 mV) on each rail at typical                  sign-off power grid
Decision latency           at most 5 cycles (designed 4)                       bench run workload
Search lane-cycles         search_cycles × lanes at most 139,264 (designed     bench run workload
                           131,072)
Search overhead            search_total_cycles - search_cycles at most 256     bench run workload
                           (designed 106)
Cell list                  zero unlisted masters in every netlist and the GDS  the project's cell-list audit
DRC and LVS                clean, without waivers                              sign-off
=========================  ==================================================  ================================

Release 1.1 is signed off against the same limits with its own configuration
(signoff/rxbb_eco.toml) and adds the targets of the ECO (section 7.5) below.

=========================  ==================================================  ================================
Target                     Limit                                               Checked by
=========================  ==================================================  ================================
Frozen layout              outline, pins, pin order, ports and the place of    sign-off frozen
                           every released cell kept, each exception listed
Utilization                at most 53.5% (release 1.0: 51.95%)                 sign-off goal, own layout check
Cells added                at most 8,000 over release 1.0's database           sign-off goal
Decision latency, search   4 cycles, 4,096 cycles and 106 cycles, as released  sign-off goals, bench
span and overhead
=========================  ==================================================  ================================

Release 1.3 is signed off against the same limits with its own configuration
(signoff/rxbb_spare.toml) and the targets below. Its function is release 1.2's,
and its outline and pins are release 1.2's, which are release 1.1's.

=========================  ==================================================  ================================
Target                     Limit                                               Checked by
=========================  ==================================================  ================================
Frozen layout              outline, pins, pin order and ports of release 1.2   sign-off frozen
Signal transition          at most 1.0 ns on every net, in both modes          sign-off electrical
Power in the frame         at most 39.31 mW, release 1.2's 37.80 mW in the     sign-off goal
                           same window and 4% (section 6.4)
Utilization                at most 53.5%, spares included                      sign-off goal, own layout check
Decision latency, search   4 cycles, 4,096 cycles and 106 cycles, as released  sign-off goals, bench
span and overhead
Spare cells                the clusters of section 7.6, each spare in the      the project's spare-cell report
                           final database and the GDS as placed, tied to its
                           own cluster's tie cells, in no chain and on no
                           clock net
=========================  ==================================================  ================================

Release 1.4 is signed off against the same limits and release 1.3's targets
with its own configuration (signoff/rxbb_rst.toml), and adds the target
below. Its function at the ports is release 1.3's, with the reset gates of
section 5.2, and its outline, pins and spare clusters are release 1.3's.

=========================  ==================================================  ================================
Target                     Limit                                               Checked by
=========================  ==================================================  ================================
Reset assertion            every clear path into the other clock, the SRAM     the project's reset assertion
                           pins and the ports met, and every clear inside a    report, both modes, slow and fast
                           domain met in two cycles, by the rules of section
                           5.2
=========================  ==================================================  ================================

The sign-off command leaves the clear arcs out of its timing, so the reset
assertion target is the project's own figure and stands as an open item of
the sign-off list (signoff/pending) with it.

The workload bench run prints FIGURE search_cycles, FIGURE search_total_cycles,
FIGURE lanes and FIGURE decision_latency. The project's scripts measure
utilization, the outline, skew, insertion delay, the scan chains, the four-state
reset check, reset assertion and the cell-list audit.

================
11. Verification
================

The reference model (model/rxbb_model.py) computes the profiles, correlations,
first path, timestamp and decisions of this specification. It writes the cases
of the self-checking testbench, with the stimulus, the register settings and
the expected report words, registers and port events of each frame. The
testbench drives the ports only, and its runs are listed below with the review
findings they cover (the design review, section 1).

===================  ==================================================================  =========================
Run                  Covers                                                              Review findings
===================  ==================================================================  =========================
workload             a frame at the register defaults, every lag of the full search      DR-1
                     against the model, and the figures search_cycles,
                     search_total_cycles, lanes and decision_latency
detect_offsets       a pulse at each of the four offsets between searched lags, a        DR-2
                     detection retry, and a detection timeout with the registers and
                     result memories after it
clock_offset         +40 and -40 ppm between the ends, tracking, slips and the           DR-3, DR-12, DR-13
                     timestamp, and strong loop gains (kp 0, ki 4) that drive the
                     move past its limit of four codes both ways
zero_sum_code        a zero-sum code with noise, the noise estimate and threshold        DR-4
first_path_wrap      the peak near lag 0 and a search-back across the symbol start,      DR-7
                     then the peak at lag 2047, the last result of the search, after
                     1,024 symbols, with an early path within 250 of the threshold
reset_isolation      a configuration reset during a search, which aborts the frame, a    DR-5, DR-14
                     core reset during memory reads, and an access in the first cycle
                     after each reset
report_backpressure  rpt_ready held low until the FIFO overflows, an abort with the      DR-6, DR-20
                     FIFO full and a core reset mid-frame, word by word, then rpt_ready
                     low from the start of a frame, a second frame that finds the FIFO
                     full and a start request while its end-of-frame word waits
registers            reset values (LOOP kp 2, ki 9), every writable bit, strobes,        DR-14
                     decode errors, a write and read-back in each profile bank, the
                     memory windows, accesses while busy, a write waiting beside
                     back-to-back reads, and an abort
payload              a strong and a weak OOK frame back to back, OOK and PPM payloads,   DR-18
                     decisions, flags, latency and trigger
abort                aborts in detection, in window 1 of the fine search, at the first   DR-14
                     loop update that moves the phase and after the first upward
                     phase wrap, in payload and before the trigger, then a full frame
profile_range        1,024 acquisition symbols of saturated pulses, every bank half at
                     64,512 and correlations near their bound
drift                slips both ways through odd and even offsets at +20 ppm, with the   DR-17, DR-19,
                     profile against the model and an ideal accumulation, then           DR-21, DR-23
                     detection to first path at each window of a coarse group and at
                     both group edges at +40 and -40 ppm. The fine search is taken
                     through flat group sums with adc_valid low, a frame detected on
                     the first and on the second try, one and sixteen detection
                     symbols, tied sums of the lower and middle groups, and
                     acquisitions of one to three symbols
===================  ==================================================================  =========================

The lane count cannot be changed by a bench run, so the unload schedule at 96
lanes is checked on the model with ``python3 model/rxbb_model.py --schedule 96``,
which gives three hold chains and a 1,408-cycle span. With ``--chains 1`` it
reproduces the failure of DR-1.

11.1 Profile against an ideal accumulation
------------------------------------------

The frame clock_offset_slips of the drift run is received at +20 ppm with the
default loop gains (kp 2, ki 9). The testbench reaches acquisition at symbol 22
of the stimulus, where the fine search keeps t at t0 + 1 (bin 1206). The first
update slips +1 to the odd offset 1, and the drift then wraps the phase
upwards twice, so the loop slips -1 to 0 and -1 to 2047. The profile, read
through the memory window, must equal the bank-rule model word for word. The
testbench also builds an ideal accumulation from the samples it drove, with
sample n added once into bin (n + o(n)) mod 2048 and the offset o taken from
the adc_phase wraps at the port.

The bank rule of section 2.1 loses one sample at each of the bins listed below.
There the profile must be short of the ideal sum by exactly that sample, and
every other bin must hold the ideal sum. A slip comes in cycle c, the first
cycle of a symbol, o is the offset before it, and e is the last cycle of the
accumulation.

=========================================  ==========  ===================================
Event                                      Bin         Lost sample
=========================================  ==========  ===================================
Slip from an odd offset, +1 or -1          8c - 1 + o  8c - 1, the last before the slip
-1 slip from an even offset                8c - 1 + o  8c, the first after the slip
Odd offset at the end of the accumulation  8e + 7 + o  8e + 7
=========================================  ==========  ===================================

After a -1 slip from an even offset, samples 8c - 1 and 8c meet in one bin. The
bank that straddles at the new offset writes nothing in cycle c, so the later
sample is lost. After a slip from an odd offset no bank straddles any more, and
the sample that the old straddling bank held for cycle c is never written.
Section 2.1 states this for a +1 slip. For a -1 slip from an odd offset the same
bank rule gives it, because bits 15:0 of that word take sample 8c. The empty bin
of a +1 slip from an even offset is empty in the ideal accumulation too, and the
noise at the symbol start is nonzero, so a lost sample shows.

The frame meets every row of the table. Its slips and named bins are listed
below, as the testbench reports them.

==================  =====================  ============  =========  ===========
Acquisition symbol  Event                  Offset after  Named bin  Lost sample
==================  =====================  ============  =========  ===========
5                   +1 slip from offset 0  1             none       none
39                  -1 slip from offset 1  0             0          8c - 1
63                  -1 slip from offset 0  2047          2047       8c
end                 odd offset 2047        2047          2046       8e + 7
==================  =====================  ============  =========  ===========

The case generator requires that the frame slips both ways through odd and even
offsets at the start that the testbench reaches. That holds for acquisition
starts 17 to 25 of the stimulus. At starts 12 to 16 the fine search takes the
group at t0 - 2 and the loop slips only downwards. Every row is also checked on
the model with ``python3 model/rxbb_model.py --slips``, which slips once each
way from all 16 offsets of a word and compares the bank rule with the ideal
accumulation less the named losses.

The checks were seen to fail on bad inputs. A bank rule that drops bits 15:0 of
the straddling bank fails the check at 413 bins in the model, and the testbench
check fails in the same way on a copy of the RTL with that change. A copy of the
testbench that moves the loss of a slip to its other sample fails the drift run
at the named bins.

The profile equals the bank-rule model, and against the ideal accumulation it
loses exactly the named samples (DR-17)::

    slip +1 at acquisition symbol 5, offset 1
    slip -1 at acquisition symbol 39, offset 0
    slip -1 at acquisition symbol 63, offset 2047
    ideal profile: 1 slips up, 2 down, 3 named bins, 0 bins off

11.2 Detection to first path at clock offset
--------------------------------------------

The drift run then receives twelve frames with the loop on, each from detection
to first path. The pulse sits at each window of a coarse group of four and on
both group edges, at +40 and -40 ppm. The adc_phase of every symbol, the first
path lag and the timestamp must match the model, and the timestamp must lie
within one window of the true leading edge. The tracked bin shows at no port,
so the case generator requires for every modelled start that every other
choice of the fine search (t0 - 2, t0 + 1 or t0 + 4) and every bin within two
of t would change the adc_phase sequence. It also requires that each of the
three groups wins in some frame at every start the testbench may reach.

The timestamp errors at the start that the testbench reaches (symbol 21) are
listed below in 1/32 of a window, with the group that the fine search chose.

====================================  ============  ============
Pulse place in the coarse group       +40 ppm       -40 ppm
====================================  ============  ============
window 0                              -15, t0 + 1   -16, t0 - 2
window 1                              -15, t0 + 1   -14, t0 - 2
window 2                              -19, t0 + 4   -11, t0 - 2
window 3                              -17, t0 + 4   -15, t0 + 1
edge between windows -1 and 0         -18, t0 + 1   -13, t0 + 1
edge between windows 3 and 4          -20, t0 + 1   -13, t0 + 1
within one window                     6 of 6        6 of 6
====================================  ============  ============

Every frame matches the model, and none shows the miss of DR-19. On the model the twelve
frames pass at all four modelled starts (48 of 48), with errors from -20/32 to
-10/32. The errors sit early by about half a window, because the averaged pulse
image leans towards the bin before its centre and the search-back takes the
leading edge from there.

The case generator also runs 14 acquisition starts at each clock offset
(``python3 model/make_cases.py --summary``, at commit 9c0ac66). Every start keeps the pulse image within one window and the timestamp
within one window of the true leading edge, as listed below.

=====================================  ==========  ==================  ==============
Frame                                  Starts      Timestamp errors    Group chosen
=====================================  ==========  ==================  ==============
clock_offset_plus (+40 ppm)            14 of 14    -14/32 to -12/32    t0 + 1
clock_offset_minus (-40 ppm)           14 of 14    -17/32 to -16/32    t0 - 2
clock_offset_gain_plus (kp 0, ki 4)    14 of 14    -6/32 to +1/32      t0 + 1
clock_offset_gain_minus (kp 0, ki 4)   14 of 14    -31/32 to +22/32    t0 - 2
=====================================  ==========  ==================  ==============

The loop gains were compared on the model with ``python3 model/make_cases.py
--gains KP,KI``, which runs the 14 starts of each clock offset and the twelve
drift frames with the given gains and judges them as the testbench does. The
passes are listed below.

=====  =====  ==========  ==========  ============  ================
kp     ki     +40 ppm     -40 ppm     Drift frames  Drift, 4 starts
=====  =====  ==========  ==========  ============  ================
2      8      14 of 14    14 of 14    12 of 12      48 of 48
2      9      14 of 14    14 of 14    12 of 12      48 of 48
2      10     14 of 14    14 of 14    12 of 12      48 of 48
2      11     14 of 14    14 of 14    12 of 12      48 of 48
3      9      14 of 14    14 of 14    9 of 12       37 of 48
3      10     14 of 14    14 of 14    9 of 12       34 of 48
3      11     9 of 14     14 of 14    8 of 12       33 of 48
=====  =====  ==========  ==========  ============  ================

The reset values of LOOP are kp 2 and ki 9. With kp 3 the proportional term
is half as large, the loop lags further behind the drift of 2.6 codes a symbol
while the integrator builds up, and drift frames at +40 ppm miss by 33/32 to
51/32 of a window early. Every pair with kp 2 passes every case. Of these, ki 9
and ki 10 were also run through the fine-position sweep below, where both miss
the same frame and ki 9 has the smaller worst error of the passes at +40 ppm
(-20/32 against -22/32).

Two wider sweeps were run on the model with kp 2 and ki 9. The first places
the pulse at 24 points a quarter window apart over a coarse group and its
edges, with 1, 4 and 16 detection symbols, detection starting at cycle 0 and
255 of a symbol, at +40 and -40 ppm (288 frames, DETECT_THRESHOLD 0x100 so that
one coarse symbol detects). The second receives 32 frames at each of +40, -40,
+20 and -20 ppm with the pulse at fine positions across a group (128 frames).
A frame passes when it is detected, its pulse image stays within one window and
its timestamp within one window of the true leading edge.

=====================  ==========  ===============================  ============================
Sweep                  Passed      Worst error of the passes        Misses
=====================  ==========  ===============================  ============================
Placements, 288        287 of 288  -19/32 (+40 ppm), -16/32         16 detection symbols,
                                   (-40 ppm)                        start 255, -40 ppm: -50/32
Fine positions, 128    127 of 128  -20/32 (+40), -16/32 (-40),      +20 ppm, position 25:
                                   -24/32 (-20), -12/32 (+20)       -43/32
=====================  ==========  ===============================  ============================

Both misses come from pulses that the three groups place poorly. In the
placement miss the pulse lies at t0 - 3.56 when acquisition starts, beyond the
lowest group (t0 - 3 to t0 - 1), because it sat at the early end of its
coarse group and drifted 2.8 windows through 16 detection symbols, the search
and the alignment. The search takes t = t0 - 2, 1.56 bins above the pulse, and
the move stays at its limit for about 35 updates while the loop pulls in
against the drift, so the averaged image spreads and the first path comes two
lags before the peak. In the fine-position miss the pulse lies at t0 + 2.47,
midway between the group centres t0 + 1 and t0 + 4. G(+4) wins by 53 of 2,387,
so t is 1.53 bins above the pulse. The five symbols before the first update and
the pull-in leave an early shoulder in the averaged profile, and the result at
lag 843 stays 82 above the first-path threshold of 5,214, one lag earlier than
for the frame a quarter window later. The same geometry without a clock offset
gives -35/32 (frame detect_drift_tie_middle of the drift run, whose G(-2) and
G(+1) are equal). A pulse midway between two group centres is therefore the
weak case of the group search.

The eleven-bin search that preceded the group search placed t on the strongest
single bin from t0 - 5 to t0 + 5. It passed all 288 placements (errors -18/32
to -13/32) and all 128 fine positions (worst -24/32), at about 27,000 um2 after
scan against 4,700 um2 for the three groups.

11.3 Results
------------

The bench was last run on 20 December 2026 with ``signoff run
signoff/rxbb.toml --only design,bench,coverage,mutants``, at commit 9c0ac66,
with the group fine search of section 2.4 and this revision's bench. Every run
passes, drift included, and the twelve take about 55 s together. The drift run
had failed at detect_drift_plus_2 and detect_drift_plus_3 before the fine
search (DR-19)::

    FAIL  bench        15 of 16 items passed, 44 s
            fail run/test=drift: BENCH FAIL, after: ERROR [detect_drift_plus_2] cycle
            121777 (1014973000): first path at lag 1083: timestamp -80/32 window from
            the true leading edge, tolerance 32/32

The other review findings do not hold:

* In the payload run the weak OOK frame decides its first three ones (window
  sums 146, 148 and 140) as 1, where the strong frame's threshold of 210 would
  give 0 (DR-18).
* In the report_backpressure run frame B drops its ten other words and its
  end-of-frame word waits with STATUS.busy at 1. It leaves after the eight words
  of frame A with truncated set and 10 dropped words, and the third frame starts
  only after it (DR-20).

The two-frame part of report_backpressure was seen to fail on bad inputs. A
copy of the testbench that expects one more decision in the end-of-frame word
of frame B fails at that word alone::

    ERROR [report_backpressure_1] cycle 53116 (960410000): end word of frame B:
    expected 0xf80002312d00000a, seen 0xf80002312c00000a

A copy of the RTL whose report stream writes the end-of-frame word without a
free entry, run with only the last frame before the two-frame part, lets the
third frame start while the end word of frame B should wait, and the drained
FIFO then holds one word instead of nine::

    ERROR [report_backpressure_1] cycle 39529 (329518000): busy and state after a start
    request while the end word of frame B waits: expected 0x1, seen 0x3
    ERROR [report_backpressure_1] cycle 39539 (329601000): frame tag while the end word
    of frame B waits: expected 0x3, seen 0x4
    ERROR [report_backpressure_1] cycle 41540 (346278000): 1 report words after 2000
    cycles, 9 expected

Coverage and mutants were judged in the same run. The figures are compared
below with the run before the fine search, at commit c598d7f, which had to
leave the drift run out because a mutant run needs every run to pass with no
mutant on.

====================  ==============================  =========================
Figure                Commit c598d7f, without drift   Commit 9c0ac66, every run
====================  ==============================  =========================
Lines covered         99.1% (1,778 of 1,795)          99.07%
Branches covered      98.3% (689 of 701)              98.33%
Mutants, all modules  28 of 30                        27 of 30
Mutants, control      18 of 20                        18 of 20
====================  ==============================  =========================

The mutants that survived a draw since commit dbb96b3 are listed below. At
commit 9c0ac66 the survivors were the memory bridge, profile accumulator,
first path (both) and receive sequencer rows. A mutant is taken as equivalent
only with the reason given, and none is waived.

============================================  ==============  ========================================================
Mutant                                        Now             Reason or test
============================================  ==============  ========================================================
axi_lite_slave, write_served_last stuck at 1  caught          Bench run registers holds a write beside back-to-back
                                                              reads with arvalid high from one read to the next. With
                                                              the mutant the reads always win and the write waits
                                                              beyond 16 reads. The bound is the testbench's, because
                                                              the interface specification leaves the order free.
memory_bridge, discard stuck at 0             equivalent      discard changes the outcome only if cfg_ready falls and
                                              under the       rises again while an access waits the four clk_core
                                              reset rule      cycles for its unit. cfg_ready stays low for at least
                                                              three clk_cfg cycles (two of reset and its own flop),
                                                              six clk_core cycles, so the answer always finds it low
                                                              and the access is abandoned either way. With a
                                                              configuration reset of one clk_cfg cycle, below the
                                                              minimum of the interface specification (section 11), the
                                                              merged-write sweep of reset_isolation shows the mutant
                                                              (a merged write leaves 0). At the minimum length no
                                                              offset of the sweep does.
profile_accumulator, pending -1 slip never    equivalent      A slip pulse comes only in cycle 254 of a symbol other
kept ('~frame_start' stuck at 0)                              than the last, which is the cycle of the accumulator's
                                                              own boundary, and an abort stops the loop and the
                                                              accumulator in the same cycle. No pulse ever waits, so
                                                              the pending flags stay 0 in the design as built. A probe
                                                              in a scratch copy of the RTL counted no pending slip in
                                                              any run, the aborts at cycles 251 and 253 included.
first_path, DRAIN constant bit 0 inverted in  equivalent      product is then cleared in IDLE instead of DRAIN. The
the product logic                                             unit leaves IDLE only on fp_go, which enables the gated
                                                              clock and so clears product at that edge, and DRAIN does
                                                              not change product. MULTIPLY starts from 0 in both
                                                              designs.
receive_sequencer, acc_pending not cleared    equivalent      acc_pending and acc_busy together differ from the mutant
('!acc_done' stuck at 0)                                      only in the cycle that carries acc_done. The sequencer
                                                              waits for acc_done in detect or acquire, so busy and
                                                              quiet are set by the state in that cycle, and an abort
                                                              clears acc_pending in both designs. A probe found no
                                                              idle cycle with acc_done in any run.
first_path, result_count bit 7 inverted       equivalent      result_count has one reader, the count that raises
                                                              last_write when it equals the search's total (512 or
                                                              2,048). With one lane the count grows by at most one a
                                                              cycle, so the mutant's count differs from the true one
                                                              only in bit 7 and only at odd counts, and both totals
                                                              are even. Probe run probe-30 on the RTL of commit
                                                              ec2f16b carried a shadow counter with the inversion
                                                              through all 12 bench runs: 0 cycles with a different
                                                              last_write, while the raw count differed in half the
                                                              result cycles. The same probe with bit 0 inverted
                                                              reported 2 cycles a search in every run. The mutant
                                                              would show with two or more lanes, which rxbb does not
                                                              build.
slicer, start_next with seeking stuck at 1    not drawn       Not in the draw of the current RTL, whose payload start
                                                              was rewritten. On the earlier RTL a probe found no cycle
                                                              with symbols_left at 0 outside seeking.
============================================  ==============  ========================================================

Gate-level simulation, equivalence and the checks of the layout stage ran in
the third, fourth and fifth full sign-off runs (signoff-3 to signoff-5, "Run
record: fifth full sign-off run"). Every bench run, drift included, passes
on the synthesized and the final netlist, the final netlist is proved equal
to the synthesized one and matches the RTL, and LVS, the power grid and IR
drop pass. Its mutant draw left survivors 4, 26 and 30 of all modules and
100 and 104 of the control modules, each with its reason above. signoff-5
met every timing and electrical check, with +0.029 ns of setup at its worst
path.

11.4 Frame marker runs
----------------------

The frame marker of section 2.9 is verified by four runs of the patched bench,
listed below. They stand beside the twelve runs of release 1.0, which run
unchanged on the patched RTL with DELIMITER at its reset value. The bench
holds twelve runs at most. The patched copy's main bench, which binds at a
release, holds ten runs of release 1.0 and the runs sfd and sfd_patterns.
The runs first_path_wrap, profile_range, sfd_edges and sfd_abort run as extra
runs of the same bench in every sign-off run and must pass there too. Every frame is
checked against the patched reference model: report words and their cycles,
TIMESTAMP and the log entry, the payload decisions and their cycles, tx_trigger,
adc_phase at every symbol, STATUS and the result registers.

===============  ======================================================  ===============
Run              Frames                                                  Findings
===============  ======================================================  ===============
sfd              identical frames detected on try 1 and try 2 at 0 ppm,  DR-16, DR-29,
                 +40 ppm tracking with an OOK payload three symbols      DR-37, DR-40
                 after the marker, a delimiter found during the full
                 search (e = 11), payload missed, timeouts before and
                 after R, length 0 with a delimiter in the stimulus,
                 DELIMITER reset and read-back
sfd_edges        the pulse at the period edge at +40 and -40 ppm on      DR-26 to DR-29,
                 tries 1 and 2, the fp_go hold-off with and without a    DR-36
                 slip, the payload start against section 2.5
sfd_patterns     1010 and 1101 with one wrong preamble decision, a       DR-30 to DR-32,
                 missed delimiter given up by its 1s, a code with 22     DR-39
                 and 10 chips at noise 0 to 7 and pulse 8, lengths
                 above 8, timeout + 1 below the length
sfd_abort        clears of rx_enable and configuration resets at the     DR-37, DR-38,
                 deciding decision and in x to x + 3, timeout and        DR-40
                 payload missed frames behind a full FIFO
===============  ======================================================  ===============

Run eco-func-2 (``signoff run signoff/rxbb_eco.toml --only
design,bench,coverage,mutants`` on revision 4 of the patch) passed every run.
By the main bench alone, coverage is 99.2% of lines and 98.4% of branches, and
the mutant draws catch 27 of 30 and 18 of 20, against 97.1%, 95.7%, 25 of 30
and 16 of 20 while the frame marker's runs were extra runs (run eco-func,
revision 2). The survivors are memory_bridge discard, profile_accumulator's
pending -1 slip, first_path's DRAIN constant and receive_sequencer's
acc_pending, each with its reason in section 11.3, and one new one:

* timing_loop, track stuck at 1 in '~track', in the rule that sets search_q
  at the end of acquisition. The mutant leaves search_q at 0 after an
  acquisition without a delimiter search, where the design sets it to 1.
  search_q selects the gate base and the integral input. The window sums
  restart at each window's first cycle, and the integrator updates only on a
  loop update, which needs the loop to run. The loop stops at that edge, and
  frame_start or an abort sets search_q to 1 before the next acquisition,
  which only a new frame starts. Probe run probe-24 carried a shadow of
  search_q with the mutation through all 16 runs, in a scratch copy of the
  RTL. The shadow differed from search_q in 0 to 118,478 cycles a run, but in
  no cycle while the loop ran and in no cycle of an acquisition start. The
  mutant is taken as equivalent for that reason.

The patched model regenerates every case of release 1.0 byte for byte. Not
covered by a run are loop_enable clear with the search on (DR-34), acquisitions
below 64 symbols with the search on (DR-35), a pattern with bit L - 1 at 0 and
a search-back window of 64. A code whose chips 0 to 31 hold no -1 chip is left
out as well, since section 2.9 excludes it.
