######################################
Solofrana-RXBB Interface Specification
######################################

========
1. Ports
========

The block takes energy samples from the ADC on its west edge, drives decisions,
the reply trigger and reports on its east edge, and is configured over
AXI4-Lite on its north edge. Every port is listed below. Budgets are delays
outside the block, counted from the mean clock arrival at the port registers.

===========  ===  =====  =============================================  ====================  =====
Port         Dir  Width  Clock                                          Budget                Edge
===========  ===  =====  =============================================  ====================  =====
clk_core     in   1                                                                           west
rst_core_n   in   1      asynchronous                                   max delay 8.333 ns    west
adc_energy   in   48     clk_core                                       3.3 ns input          west
adc_valid    in   1      clk_core                                       3.3 ns input          west
adc_phase    out  5      clk_core                                       3.3 ns output         west
dec_bit      out  1      clk_core                                       3.75 ns output        east
dec_valid    out  1      clk_core                                       3.75 ns output        east
tx_trigger   out  1      clk_core                                       3.75 ns output        east
rpt_data     out  64     clk_core                                       3.75 ns output        east
rpt_valid    out  1      clk_core                                       3.75 ns output        east
rpt_ready    in   1      clk_core                                       3.75 ns input         east
clk_cfg      in   1                                                                           north
rst_cfg_n    in   1      asynchronous                                   max delay 8.333 ns    north
axi_awvalid  in   1      clk_cfg                                        8.3 ns input          north
axi_awready  out  1      clk_cfg                                        8.3 ns output         north
axi_awaddr   in   16     clk_cfg                                        8.3 ns input          north
axi_awprot   in   3      clk_cfg                                        8.3 ns input          north
axi_wvalid   in   1      clk_cfg                                        8.3 ns input          north
axi_wready   out  1      clk_cfg                                        8.3 ns output         north
axi_wdata    in   32     clk_cfg                                        8.3 ns input          north
axi_wstrb    in   4      clk_cfg                                        8.3 ns input          north
axi_bvalid   out  1      clk_cfg                                        8.3 ns output         north
axi_bready   in   1      clk_cfg                                        8.3 ns input          north
axi_bresp    out  2      clk_cfg                                        8.3 ns output         north
axi_arvalid  in   1      clk_cfg                                        8.3 ns input          north
axi_arready  out  1      clk_cfg                                        8.3 ns output         north
axi_araddr   in   16     clk_cfg                                        8.3 ns input          north
axi_arprot   in   3      clk_cfg                                        8.3 ns input          north
axi_rvalid   out  1      clk_cfg                                        8.3 ns output         north
axi_rready   in   1      clk_cfg                                        8.3 ns input          north
axi_rdata    out  32     clk_cfg                                        8.3 ns output         north
axi_rresp    out  2      clk_cfg                                        8.3 ns output         north
irq          out  1      clk_cfg                                        8.3 ns output         north
scan_en      in   1      static in func, clk_core and clk_cfg in shift  10 ns input in shift  south
scan_mode    in   1      static in func and shift                       10 ns input in shift  south
scan_in      in   9      clk_core (bits 7:0), clk_cfg (bit 8), shift    10 ns input           south
scan_out     out  9      clk_core (bits 7:0), clk_cfg (bit 8), shift    10 ns output          south
===========  ===  =====  =============================================  ====================  =====

Every output is driven from a flop. axi_awprot and axi_arprot are accepted and
ignored. In functional mode scan_en and scan_mode are held at 0. The scan chains
are stitched in the layout, so scan_out is 0 in RTL simulation. Drivers and
loads assumed at the ports are given in the integration notes, section 5.

Releases 1.1, 1.2 and 1.3 keep every port, budget and pin of this table.
Releases 1.2 and 1.3 build new clock trees, so their mean clock arrival at
the port registers, from which the budgets count, is given with their views
(integration notes, sections 13 and 14).

================================
2. Sample input and phase output
================================

adc_energy and adc_valid are registered at every rising edge of clk_core. Sample
s of a cycle (s = 0 to 7, sample 0 earliest) is adc_energy[6s+5:6s]. The samples
registered at the edge that begins cycle c are the samples of cycle c, and
sample n = 8c + s. While adc_valid is low the eight samples count as zero energy
and the time base keeps running.

The cycle count c is 0 in the first cycle after the core reset ends and wraps at
2^32. The samples of cycle 0 are zero, and the first samples taken are those
registered at the edge that begins cycle 1, the third rising edge of clk_core
after rst_core_n rises. While the core is in reset the samples are ignored.

adc_phase is 0 after a core reset and is cleared at the edge that begins F + 1,
for the frame start F of section 5. It changes only during acquisition with
CTRL.loop_enable set, and with the frame marker on also through the delimiter
search, up to the update that starts at or before the decision that ends it
(specification, section 2.9), at the edges A + 256k + 254 for the acquisition
start A of section 5, and holds at all other times. The ADC must apply a new
phase to the samples registered from the second rising edge after the edge at
which adc_phase changed, as shown below for a change at edge E.

=====  ========================  ==================================
Edge   adc_phase after the edge  Samples registered at the edge use
=====  ========================  ==================================
E - 1  old                       old phase
E      new                       old phase
E + 1  new                       old phase
E + 2  new                       new phase
=====  ========================  ==================================

During acquisition E + 2 = A + 256(k + 1), the first edge of the next symbol.

========================
3. Decisions and trigger
========================

dec_valid is high for one cycle for each payload decision, with the decision on
dec_bit in the same cycle. dec_bit carries no meaning while dec_valid is low.
For bit k with its last sample in cycle X = c_p + (k + 1)B - 1 (the
specification, section 2.5), dec_valid is high in cycle X + 4, for every bit.
Because B is at least 4, two dec_valid pulses are at least four cycles apart.

tx_trigger is high for one cycle, TURNAROUND cycles after the cycle in which
dec_valid carries the frame's last decision, or in that same cycle when
TURNAROUND is 0. A frame without payload bits has no trigger. An abort stops
both outputs as given in section 10.

================
4. Report stream
================

A word is transferred at a rising edge of clk_core with rpt_valid and rpt_ready
both high. While rpt_valid is high and rpt_ready is low, rpt_data holds its
value and rpt_valid stays high. Only a core reset can drop rpt_valid before the
transfer, and the word is then lost.

Every word carries its type in rpt_data[63:60]. The formats are listed below.
Bits not named are 0, and signed values are two's complement.

====  ============  ====================================================================
Type  Word          Fields
====  ============  ====================================================================
1     detection     [59:52] detection searches in the frame including the successful one
                    (saturating at 255), [34:24] detection peak lag, [23:0] detection
                    peak value (signed)
2     search        [47:32] search_total_cycles, [15:0] search_cycles
3     peak          [58:48] peak lag, [47:24] peak value (signed), [23:0] noise
4     timestamp     [58:48] first-path lag, [47:40] frame tag, [39:0] timestamp
5     payload       [55:0] decisions 56w to 56w + 55 of the frame for the w-th payload
                    word (w from 0), first decision in bit 0
15    end of frame  [59] truncated, [58] aborted, [57] detection timeout, [56] delimiter
                    timeout, [55] payload missed (only with payload bits), [47:36]
                    flagged PPM decisions, [35:24] decisions, [15:0] dropped words
====  ============  ====================================================================

A frame gives the words in the order 1, 2, 3, 4, then its payload words, then
15. The last payload word is sent even when partial, with zeros above the last
decision. A frame without payload bits gives 1, 2, 3, 4 and 15. A frame that
ends in a detection timeout gives only 15. With the delimiter search on
(specification, section 2.9), a frame whose delimiter is not found in time
gives 1 and then 15 with delimiter timeout, and a frame whose payload start has
passed when its first path is done gives 1, 2, 3, 4 and 15 with payload missed
(only with payload bits).
An aborted frame gives the words it had produced and then 15 with the aborted
flag.

With the FIFO empty, a report word (types 1 to 4) pushed by the sequencer in
cycle t is on rpt_data from cycle t + 2, and an end-of-frame word from t + 3. A
payload word is finished by the dec_valid of its 56th decision, in cycle d, and
is on rpt_data from d + 3. The last, partial payload word is pushed in cycle
d + 4 for the last dec_valid in cycle d, and is on rpt_data from d + 6 with the
FIFO empty. A report word pushed in the cycle in which a payload word is
finished goes first, and the payload word follows one cycle later. The
end-of-frame word waits for a finished or flushed payload word and for room in
the FIFO, and for nothing else, so it is always the last word of its frame.

The FIFO has eight entries. A word on rpt_data occupies its entry until it is
transferred, and the next stored word is on rpt_data in the cycle after the
transfer. A finished payload word is accepted or dropped on the entries free in
cycle d + 1, with d the cycle of its 56th dec_valid. A full FIFO is handled as
follows:

* A word other than end of frame is accepted only while at least two entries are
  free. Free entries are counted before the word that leaves in the same cycle,
  so a transfer does not make room for it.
* A word that is not accepted is dropped and counted, and every later word of
  the frame except the end-of-frame word is dropped and counted too.
  STATUS.report_dropped is set.
* The end-of-frame word is always accepted. It waits for a free entry if
  needed, and the next frame does not start until it has been accepted. It
  carries truncated = 1 and the count of dropped words when any word of the
  frame was dropped.

For example, take a frame with more than three payload words, the FIFO empty
and rpt_ready held low from the start of the frame. Words 1 to 4 and the first
three payload words are accepted, the remaining payload words are dropped, and
the end-of-frame word fills the eighth entry with truncated = 1.

A core reset empties the FIFO and drops rpt_valid, and the frame in progress
gets no end-of-frame word. The next word after the reset is the first word of a
new frame.

===============
5. Frame timing
===============

The sequencer acts at fixed cycles, so the samples of every symbol and the
cycle of every report word follow from the write that starts the frame. The
steps themselves are described in the specification, section 2. The cycles are
clk_core cycles, numbered as in section 2. N is
det_symbols, M is acq_symbols and W is the search-back window. R is the cycle
that ends a search, the later of the correlator's search done and the last
result-memory write. It is a fixed number of cycles after the search start,
the same on every try, as listed below with the search_total_cycles that the
SEARCH_CYCLES register reports for a full search.

=====  ====================  ====================  ===================
Lanes  R, detection search   R, full search        search_total_cycles
=====  ====================  ====================  ===================
32     search start + 4,200  search start + 4,201  4,202
64     search start + 2,152  search start + 2,153  2,154
96     search start + 1,640  search start + 1,513  1,514
=====  ====================  ====================  ===================

The frame's events are listed below.

==========================================  ==============================================================
Event                                       Cycle
==========================================  ==============================================================
CTRL.rx_enable written to 1                 K, the cycle that begins at the clk_cfg edge at which
                                            axi_bvalid of the write rises
Frame start                                 F = K + 1 when the sequencer is idle and armed and no memory
                                            window access is in progress, otherwise the cycle after these
                                            hold
Coarse symbol k of a detection try          samples of cycles S + 256k to S + 256k + 255, with S = F + 1
Detection search start                      S + 256N + 2
Detection word, or timeout end-of-frame     R + 3
word, pushed
Next try after a failed search              S = R + 4
Acquisition symbol k                        samples of cycles A + 256k to A + 256k + 255, with A the first
                                            cycle after R + 3 with A mod 256 = 0
Full search start                           A + 256M + 2
First path start                            R + 1
First path done                             T = R + 17 + W, which is R + 46 at the default window
Search, peak and timestamp words pushed     T + 1, T + 2 and T + 3
End-of-frame word pushed, no payload bits   T + 4
End-of-frame word pushed, with payload      the later of d + 4 and t + 2, after the last payload word, with d
                                            the cycle of the last dec_valid and t that of tx_trigger
==========================================  ==============================================================

With the frame marker on (specification, section 2.9), the cycles from the
full search on are listed below. x is the first cycle of a delimiter decision,
the first whose slot 0 sample has r from 1,000 to 1,008, and the decision is
made in x + 1.

==========================================  ==============================================================
Event                                       Cycle
==========================================  ==============================================================
First path start                            x + 3 of the first decision with R < x at or after the one
                                            that found the delimiter, or cycle 0 of the next period when
                                            x + 3 falls in cycles 252 to 255 of its period
First path done                             T = first path start + 16 + W
Search, peak and timestamp words pushed     T + 1, T + 2 and T + 3
End-of-frame word pushed, payload missed    T + 4
End-of-frame word pushed, delimiter         R + 1 when the search gave up before R, otherwise x + 3 of
timeout                                     the decision at which it gave up
==========================================  ==============================================================

The payload grid starts from the first path done cycle T, as given in the
specification, section 2.5. The status events occur at the cycles listed below,
and section 9 gives the cycle at which each sets its STATUS bit.

===============  ====================================================
STATUS bit       Event cycle
===============  ====================================================
detected         R + 2 of the successful detection search
detect_timeout   R + 2 of the last failed detection search
search_done      R of the full search
first_path_done  T
frame_done       the cycle after the end-of-frame word is written to
                 the FIFO (t + 2 for a word pushed in cycle t with room
                 in the FIFO)
report_dropped   the cycle after a word is dropped
===============  ====================================================

==================
6. AXI4-Lite slave
==================

The slave follows AXI4-Lite with a 16-bit byte address and 32-bit data. Address
bits 1:0 are ignored. axi_wstrb selects the bytes written, for registers and
memory windows alike. A write address and its data may arrive in either order,
and the slave waits until both are valid.

The slave serves one transfer at a time. It raises the ready signals at the
first clk_cfg edge at which it is idle, neither domain is in reset and it sees
the valid signals, awready and wready together for a write. The ready signals
stay high for exactly one cycle, so the handshake falls at the next edge (H).
The slave is idle again after the edge at which the response is taken, so the
next handshake comes two edges later at the earliest. The responses are listed
below.

========  ====  ==============================================================
Response  Code  When
========  ====  ==============================================================
OKAY      0     The access completed.
SLVERR    2     A memory window access while STATUS.busy is 1, any access
                whose handshake falls at an edge at which the core domain is
                seen in reset, or a memory window access cut by a core reset
                (section 11).
DECERR    3     The address lies outside every window of section 8.
========  ====  ==============================================================

A read that ends with SLVERR or DECERR returns 0. A write that ends with DECERR,
or with SLVERR because the sequencer is busy or the core domain was seen in
reset at the handshake, has no effect. A memory write with axi_wstrb at 0
completes with OKAY and no access.

A register access is served on clk_cfg. A memory window access is passed to
clk_core, where the unit that owns the memory answers four clk_core cycles after
the request, and the response returns to clk_cfg. A memory write with a partial
strobe is a read followed by a merged write. axi_bvalid or axi_rvalid rises at
a fixed clk_cfg edge after the handshake edge H, as listed below.

=================================================  ========  ===================
Access                                             Response  Valid rises at edge
=================================================  ========  ===================
Any access, core domain seen in reset at H         SLVERR    H
Address outside every window                       DECERR    H
Register read or write                             OKAY      H + 1
Memory window access while STATUS.busy is 1        SLVERR    H + 1
Memory write with axi_wstrb 0                      OKAY      H + 1
Memory read, or memory write with axi_wstrb 0xF    OKAY      H + 4
Memory write with a partial strobe                 OKAY      H + 6
=================================================  ========  ===================

A register write takes effect at the edge at which its axi_bvalid rises. The
order in which a read and a write that are in progress together take effect is
free. A read issued after the response to a write has been received returns
the written data.

===============
7. Register map
===============

The registers are 32 bits wide at word-aligned offsets from 0x0000. They are
listed below with their fields. RW fields are configuration, RO fields are
status or results, and W1C bits are sticky and cleared by writing 1. Unused bits
read 0. Offsets in the register window that hold no register read 0 and ignore
writes, with OKAY. Writes to RO fields are ignored.

======  ================  =====  ===================  ======  ==========  ============================================
Offset  Register          Bits   Field                Access  Reset       Description
======  ================  =====  ===================  ======  ==========  ============================================
0x00    ID                31:0   id                   RO      0x52584201  block identifier
0x04    CTRL              0      rx_enable            RW      0           receive enable, a frame starts on a change
                                                                          from 0 to 1
0x04    CTRL              1      loop_enable          RW      0           timing loop on during acquisition
0x04    CTRL              2      ook                  RW      0           0 PPM, 1 OOK
0x08    STATUS            0      detected             W1C     0           detection succeeded
0x08    STATUS            1      detect_timeout       W1C     0           detection gave up after det_tries searches
0x08    STATUS            2      search_done          W1C     0           full search ended
0x08    STATUS            3      first_path_done      W1C     0           first path, timestamp and log written
0x08    STATUS            4      frame_done           W1C     0           end-of-frame word written to the FIFO,
                                                                          for every frame end (normal, timeout or
                                                                          abort)
0x08    STATUS            5      report_dropped       W1C     0           a report word was dropped
0x08    STATUS            8      busy                 RO      0           sequencer not idle, or an end-of-frame
                                                                          word still to be written. Falls two
                                                                          cycles after the end-of-frame word is
                                                                          written, t + 3 for a word pushed in
                                                                          cycle t with room in the FIFO, for
                                                                          every frame end
0x08    STATUS            11:9   state                RO      0           0 idle, 1 detect, 2 acquire, 3 search, 4
                                                                          first path, 5 payload, 6 end
0x0C    IRQ_MASK          5:0    mask                 RW      0           irq = OR(STATUS[5:0] & IRQ_MASK[5:0]),
                                                                          registered
0x10    DETECT            3:0    det_symbols          RW      3           coarse symbols a try, less 1 (1 to 16
                                                                          symbols)
0x10    DETECT            15:8   det_tries            RW      16          detection searches before timeout, 0 for no
                                                                          limit
0x14    DETECT_THRESHOLD  23:0   threshold            RW      0x000400    signed, compared with the detection peak
                                                                          value
0x18    ACQUIRE           9:0    acq_symbols          RW      63          acquisition symbols, less 1 (1 to 1,024
                                                                          symbols)
0x1C    CODE              6:0    code_index           RW      0           preamble code, 0 to 127
0x20    FIRST_PATH        7:0    fraction             RW      26          c of the threshold, in 1/256
0x20    FIRST_PATH        21:16  window               RW      28          search-back window, less 1 (1 to 64 lags,
                                                                          at most 30 in use, specification, section
                                                                          2.3)
0x24    LOOP              3:0    kp                   RW      2           proportional gain shift
0x24    LOOP              7:4    ki                   RW      9           integral gain shift
0x28    PAYLOAD           7:0    bit_cycles           RW      32          cycles a bit, 4 to 255, even for PPM
0x28    PAYLOAD           23:12  payload_bits         RW      0           bits a frame, 0 to 4,095
0x28    PAYLOAD           27:24  start_symbols        RW      1           symbols from the base cycle to the first bit
0x2C    WINDOW            10:0   window_start         RW      0           window start, in samples from the slot start
0x2C    WINDOW            26:16  window_length        RW      8           window length in samples, 1 to 2,040
0x30    SLICER            15:0   ppm_threshold        RW      16          PPM decisions closer than this are flagged
0x30    SLICER            19:16  ook_shift            RW      3           OOK level smoothing shift
0x34    OOK_LEVEL         17:0   ook_level            RW      256         initial OOK one level (zero level starts at
                                                                          0)
0x38    TURNAROUND        19:0   turnaround           RW      1000        cycles from the last decision to tx_trigger
0x3C    DELIMITER         7:0    pattern              RW      0           delimiter decisions, the first in bit
                                                                          length - 1 and the last in bit 0, 1 for an
                                                                          inverted symbol
0x3C    DELIMITER         11:8   length               RW      0           delimiter symbols, 0 for no search (release
                                                                          1.0), 1 to 8, above 8 taken as 8
0x3C    DELIMITER         23:16  timeout              RW      0           counted decisions before a delimiter
                                                                          timeout, less 1 (1 to 256 symbols)
0x40    PEAK              10:0   peak_lag             RO      0           peak lag of the latest search
0x40    PEAK              31     valid                RO      0           first path of this frame done
0x44    PEAK_VALUE        23:0   peak_value           RO      0           peak value of the latest search, signed
0x48    NOISE             23:0   noise                RO      0           mean magnitude of C of the last full
                                                                          search
0x4C    FIRST_PATH_LAG    10:0   fp_lag               RO      0           lag of the first path
0x50    TIMESTAMP_LO      31:0   ts_lo                RO      0           timestamp bits 31:0
0x54    TIMESTAMP_HI      7:0    ts_hi                RO      0           timestamp bits 39:32
0x54    TIMESTAMP_HI      23:16  tag                  RO      0           frame tag of the timestamp
0x58    DROPPED           15:0   dropped              RO      0           report words dropped in this frame
0x5C    DETECT_LAG        10:0   detect_lag           RO      0           peak lag of the last detection search
0x60    DETECT_VALUE      23:0   detect_value         RO      0           peak value of the last detection search,
                                                                          signed
0x64    FRAME             7:0    tag                  RO      0           frames started, modulo 256
0x64    FRAME             19:8   decisions            RO      0           decisions made in this frame
0x64    FRAME             31:20  flagged              RO      0           flagged PPM decisions in this frame
0x68    SEARCH_CYCLES     15:0   search_cycles        RO      0           compute span of the last full search
0x68    SEARCH_CYCLES     31:16  search_total_cycles  RO      0           search start to last result written, both
                                                                          counted, saturating
======  ================  =====  ===================  ======  ==========  ============================================

The RW fields and STATUS[5:0] are clk_cfg flops. A configuration reset returns
them to the values above, and a core reset leaves them unchanged. When a status
event and a write of 1 to its bit meet in one cycle, the bit stays set. irq
follows one clk_cfg cycle after the STATUS bit or the mask that raises it.

The registers from 0x40 to 0x68, STATUS.busy and STATUS.state are clk_core flops
read directly, without a copy. A core reset returns them to 0, and a
configuration reset leaves them unchanged. They change while a frame runs, as
listed below.

===================================  ======================================================================
Register                             Changes
===================================  ======================================================================
FRAME.tag                            advanced at frame start
DROPPED, FRAME.decisions and         cleared at frame start, then counted, stable from frame_done
FRAME.flagged
PEAK.valid                           cleared at frame start, set at first path done
PEAK.peak_lag, PEAK_VALUE            cleared at the start of every search, detection or full, then
                                     follow the running peak, stable from search_done after a full search
NOISE                                cleared at the start of every search, stays 0 during a detection
                                     search, stable from search_done after a full search
DETECT_LAG, DETECT_VALUE             updated after every detection search, successful or not, stable from
                                     detected or detect_timeout
SEARCH_CYCLES                        updated by full searches only, stable from search_done
FIRST_PATH_LAG, TIMESTAMP_LO and     updated during the first path, stable from first_path_done
TIMESTAMP_HI
===================================  ======================================================================

After a detection timeout PEAK and PEAK_VALUE therefore hold the peak of the last
detection search, with PEAK.valid at 0. The two timestamp registers are read
live, so they are read after first_path_done.

A write of CTRL with rx_enable at 1 starts a frame when the sequencer has seen
rx_enable at 0 since its last frame (it is armed), so each frame needs a write
of 0 and then 1. A core reset disarms the sequencer. Clearing rx_enable while a
frame runs aborts it (section 10). The configuration fields other than CTRL
must be written only while STATUS.busy is 0. The outcome of changing one while a
frame runs is not specified. CTRL may be written at any time. Reads have no side
effects.

=============
8. Memory map
=============

The AXI address space is 64 KiB. It holds the register window and a window on
each memory, as listed below. Within a window the local word address is
a = (address - base) >> 2.

=============  ================  ====================  ====================================
Window         Addresses         Memory                Local word address
=============  ================  ====================  ====================================
registers      0x0000 to 0x00FF  register file         offset of section 7
profile        0x1000 to 0x1FFF  u_profile_bank0..3    a[9:8] bank, a[7:0] word
code table     0x2000 to 0x27FF  u_code_table          a[8:1] entry, a[0] half
results        0x4000 to 0x5FFF  u_result0, u_result1  a[10] memory, a[9:1] word, a[0] half
timestamp log  0x6000 to 0x67FF  u_timestamp_log       a[8:1] entry, a[0] half
=============  ================  ====================  ====================================

Every other address gives DECERR. Every window can be read and written while
STATUS.busy is 0, and axi_wstrb masks the bytes of a memory write. The memories
have no reset, so their contents are undefined after power-up and are kept
through either reset.

Profile. Word w of bank k holds bin 8w + 2k in bits 15:0 and bin 8w + 2k + 1 in
bits 31:16, as 16-bit unsigned sums. Bin b is therefore at address
0x1000 + 4(256((b >> 1) & 3) + (b >> 3)), in the high half when b is odd. After
a frame the profile holds the last accumulation, which is the coarse profile
when the frame ended in detection.

Code table. Code i occupies entries 2i (chips 0 to 31) and 2i + 1 (chips 32 to
63). Chip j sits in bits 2(j mod 32) + 1 to 2(j mod 32) of its 64-bit entry, and
half 0 of an entry is bits 31:0 and half 1 bits 63:32. The chip of code i is
thus at address 0x2000 + 4(2(2i + (j >> 5)) + ((j >> 4) & 1)), bits
2(j mod 16) + 1 to 2(j mod 16). The chip codes are listed below.

====  ====
Bits  Chip
====  ====
00    0
01    +1
11    -1
10    0
====  ====

Results. The result of lag l is in memory l & 1, word (l >> 1) & 511, in half 0
(bits 31:0) when l < 1024 and half 1 (bits 63:32) otherwise, sign-extended from
24 to 32 bits. Its address is 0x4000 + 4(1024(l & 1) + 2((l >> 1) & 511) +
(l >> 10)). The memories hold the results of the last search. A detection
search writes its 512 lags in the same places, so after a detection timeout
they hold the last detection search at those lags and older results elsewhere.

Timestamp log. The entry at the frame tag holds {tag[7:0], timestamp[39:0]}.
Half 0 reads timestamp bits 31:0. Half 1 reads timestamp bits 39:32 in bits 7:0
and the tag in bits 15:8, and bits 31:16 read 0. Writes to bits 31:16 of half 1
are ignored.

=========================
9. Clock domain crossings
=========================

clk_cfg is divided from the clk_core source, and each of its rising edges
coincides with every other rising edge of clk_core. Which of the two core edges
it falls on is not fixed, and a testbench must not depend on that parity.

A configuration field written at a clk_cfg edge is seen by the core logic from
the next clk_core edge. Because a clk_cfg flop is seen in two consecutive
clk_core cycles, the core side acts on a change of level or a toggle.

A status event of clk_core cycle p (section 5) is held for cycles p + 1 and
p + 2. It sets its STATUS bit at whichever of the clk_core edges p + 2 and p + 3
is a clk_cfg edge, so a read whose handshake falls at or after that edge
returns the bit set. Two events of one bit in successive cycles set it once.
The memory window request and response cross by toggles, and they appear at the
ports only as the latencies of section 6.

=========
10. Abort
=========

Clearing CTRL.rx_enable while a frame runs, or a configuration reset, aborts the
frame. Let U be the first clk_core cycle in which the sequencer sees rx_enable
at 0. For a write of CTRL it is the cycle that begins at the clk_cfg edge at
which axi_bvalid of the write rises, and for a configuration reset the cycle
that begins at the clk_cfg edge at which the domain enters reset. The frame
ends as listed below.

=============  ====================================================================================
Cycle          Behavior
=============  ====================================================================================
U + 1          STATUS.state reads 0. dec_valid, dec_bit and tx_trigger can still be high, because
               they were launched before. Every dec_valid up to U + 1 is packed and counted.
               adc_phase makes its last change at the edge that begins U + 1 and then holds.
               A word whose push falls in U itself is still pushed: the peak word at T + 2 = U,
               an end-of-frame word due in U, or a delimiter timeout end-of-frame word at
               x + 3 = U of a give-up decided before U. After such an end-of-frame word the
               abort pushes none. A delimiter match, a give-up or a first path start in U or
               later loses to the abort.
U + 2 onwards  No dec_valid and no tx_trigger, and a running turnaround is cancelled. STATUS bits
               0 to 3 take no event of a cycle from U on, and no timestamp is logged.
U + 2          With an open payload, the partial payload word is flushed (on rpt_data from U + 5
               with the FIFO empty). Otherwise the end-of-frame word, flagged aborted, is pushed.
U + 3          With an open payload, the end-of-frame word, flagged aborted, is pushed.
U + 5          STATUS.busy is 0 from here without an open payload, if the FIFO has room.
U + 6          STATUS.busy is 0 from here with an open payload, if the FIFO has room.
=============  ====================================================================================

A payload is open from the cycle after first path done, in a frame with payload
bits that is not flagged payload missed, until the flush after its last
decision. The flush at U + 2 pushes a word only when a decision is packed in
it. With an open payload the end-of-frame word comes at U + 3 and busy falls at
U + 6 either way.

The aborted end-of-frame word sets frame_done like any other. When the FIFO is
full it waits for an entry, STATUS.busy stays 1 and the next frame waits for it.
An abort after the end-of-frame word was pushed adds no second word. The result
memories can hold a partial search, and the profile a partial accumulation.

==========
11. Resets
==========

Each reset port is asynchronous and active low and is synchronized on its own
clock. A domain enters reset just after the second rising edge of its clock
that follows the port's fall, and leaves it just after the second rising edge
that follows the port's rise. Each port must be held low for at least two
clk_cfg cycles, and both clocks must run while it is low. In shift mode the
ports drive the resets directly. What each reset does, and the first cycle after
it, is given below.

=========================================  ============================================================================
Case                                       Behavior at the ports and registers
=========================================  ============================================================================
Core reset alone, while asserted           dec_valid, tx_trigger and rpt_valid are low and adc_phase is 0. ADC samples
                                           and rpt_ready are ignored. The report FIFO is empty, the sequencer is idle
                                           and not armed, and the core-side registers (section 7) read 0. The clk_cfg
                                           registers keep their values. From the first clk_cfg edge after the core
                                           domain enters reset the slave raises no ready. A ready raised at the edge
                                           before can still complete its handshake, which ends with SLVERR and no
                                           effect.
Core reset alone, access in progress       A memory window access that was accepted and has not completed ends with
                                           SLVERR at the first clk_cfg edge that sees the core domain in reset, and a
                                           read returns 0. Whether a write cut this way reached the memory is not
                                           specified. A register access past its handshake completes with OKAY.
Core reset alone, after release            The second rising edge after rst_core_n rises begins cycle 0, and the
                                           samples of cycle 0 are zero. The sequencer is idle and not armed, so a frame
                                           starts only after rx_enable has been seen at 0 and then set to 1. The first
                                           handshake can fall at the third clk_cfg edge after the core domain leaves
                                           reset. An access whose valid is held through the release is accepted then
                                           and completes normally.
Configuration reset alone, while asserted  The registers hold their reset values, with rx_enable at 0 and irq low. A
                                           running frame is aborted (section 10), and its end-of-frame word, flagged
                                           aborted, is written to the FIFO. An AXI access in progress is abandoned
                                           without a response, so the AXI master must be reset with the block.
                                           awready, wready, arready, bvalid and rvalid are low.
Configuration reset alone, after release   The registers hold their reset values. The first handshake can fall at the
                                           second clk_cfg edge after the domain leaves reset, and an access whose valid
                                           is held through the release is accepted then and completes normally.
Both                                       Both of the above. Transfers are accepted once both domains are out of
                                           reset.
=========================================  ============================================================================

==============================
12. Shared resources and order
==============================

The places where requests meet on one address or resource are listed below,
with the outcome or the freedom of order at each.

===========================  ==============================  ============================================================
Resource                     Requests that meet              Outcome
===========================  ==============================  ============================================================
Every memory                 AXI window access and the       The datapath uses the memories only while STATUS.busy is 1,
                             datapath                        and a window access while busy ends with SLVERR, read data 0
                                                             and no effect. While the sequencer is idle AXI has the
                                                             memories alone.
Every memory                 a frame start and a window      The order is free. The access either completes with OKAY
                             access at the same time         before the frame uses the memory or ends with SLVERR. The
                                                             two never overlap on a memory.
Profile bank, ports A and B  accumulator read and write,     The two ports are never on one address in the same cycle.
                             AXI read and write              The accumulator writes two words behind its read, and AXI
                                                             accesses are served one at a time while the accumulator is
                                                             stopped.
Profile bank, port A         accumulator, correlator column  The accumulator reads only while accumulating, the
                             reads, AXI reads                correlator only while searching and AXI only while the
                                                             sequencer is idle.
Result memories              result writes and search-back   The search-back starts after the last result of the search
                             reads                           is written, at least three cycles after the last result.
Report FIFO                  a push when fewer than two      Dropped, counted and followed by truncation of the frame.
                             entries are free                The end-of-frame word uses the entry kept free (section 4).
Report FIFO                  a push and a transfer in one    Free entries are counted before the transfer, so the
                             cycle                           transfer does not make room for the push.
Report FIFO                  a report word and a finished    The report word goes first, and the payload word follows
                             payload word in one cycle       one cycle later.
Report FIFO                  an end-of-frame word after an   STATUS.state reads 0 and STATUS.busy stays 1. The word is
                             abort with the FIFO full        written when an entry frees, and the next frame waits for
                                                             it.
STATUS bit                   a status event and a write of   The bit stays set.
                             1 in one cycle
Any address                  an AXI read and an AXI write    The order is free. A read issued after the write response
                             in progress together            returns the written data.
Configuration fields         a write while a frame runs      Not allowed, except CTRL. Clearing rx_enable aborts the
                                                             frame.
Memory window                a core reset during an          SLVERR, read data 0. Whether a cut write reached the memory
                             accepted access                 is not specified.
AXI slave                    a configuration reset during    The access is abandoned without a response.
                             an access
===========================  ==============================  ============================================================
