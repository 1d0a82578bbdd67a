############################
Solofrana-RXBB Design Review
############################

===========
1. Findings
===========

The plan was checked before design work by working concrete cases through it:
area and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. DR-1 to DR-11
come from that check. DR-12 to DR-15 were found later in the design as built.
DR-16 to DR-20 come from a second check of the plan, whose cases were each run
on the design as built. A finding marked none did not hold there. DR-21 to
DR-24 come from a check of the fine search of section 2.4 before its RTL, and
DR-25 from the timing loop's unit bench. DR-16 is fixed in release 1.1 by the
frame marker of section 2.9, and DR-26 to DR-40 come from a check of that
revision by a reviewer with no part in it, worked on a model of the plan. Each
serious finding has a bench run. DR-29 and the last row were not taken for the
reasons given. The others are fixed in the specification. DR-41 to DR-55 come from a check
of release 1.2's clock gates by a reviewer with no part in them, on the
patched RTL against release 1.1. DR-50 is fixed in section 6.1, DR-55 has a
port-level bench run and a formal equivalence check per module, and DR-51
and DR-52 were left open. DR-52 is closed in section 6.4 with the frame
window's power of both releases (runs frame-1.1 and frame-1.2). DR-56 to
DR-64 come from a check of release 1.3's spare-cell plan (section 7.6) by a
reviewer with no part in it, worked on the plan, on probes of release 1.2's
database with the clusters added, and on release 1.3's first runs. DR-56 to
DR-58 are fixed in release 1.3's flow and checks, and the other findings
did not hold or need no change. DR-65 to DR-67 come from a check of release
1.3 against the requirements' timing and CI rules, and are fixed in release
1.4. Sections cited are those of the specification unless another document
is named.

=====  ========================================  =========  ========================================  ==================================
ID     Failing case                              Severity   Fix or reason for none                    Test or run
=====  ========================================  =========  ========================================  ==================================
DR-1   At 96 lanes a set leaves 96 results, but  serious    One hold chain for each group of 32       The schedule check of the
       a single hold chain shifts out only 64               lanes, so the results of a set leave      reference model with
       before the next set boundary. Either 32              within 32 cycles. At 96 lanes both        ``--schedule 96``, which gives
       results a set are overwritten, or the                result memories are written in the same   three chains and a 1,408-cycle
       search stretches to 2,080 cycles,                    cycle (section 2.2).                      span. With ``--chains 1`` it
       199,680 lane-cycles against 139,264.                                                           reproduces the failure. No bench
                                                                                                      run can change the lane count
                                                                                                      (section 11).
DR-2   Detection searches only the lags that     serious    During detection four adjacent windows    Bench run detect_offsets, with the
       are multiples of four on a profile of                are summed into each searched bin,        pulse at each of the four offsets
       1.04 ns bins. A pulse with its energy in             samples 0 to 3 into bin 8a and samples 4  between searched lags.
       bins 1001 and 1002 falls between lags                to 7 into bin 8a + 4 (section 2.1).
       1000 and 1004, so detection sees only
       noise in about half of the frames.
DR-3   A 40 ppm clock offset moves the pulse by  serious    The timing loop tracks the detected peak  Bench run clock_offset at +40 and
       0.082 windows a symbol. Over 256                     during acquisition, and each phase wrap   -40 ppm. The profile peak stays
       averaged symbols it smears across about              slips the accumulation by one bin. The    within one window and the
       21 windows, and the leading edge belongs             timestamp counts the slips in (sections   timestamp matches the model.
       to the first symbol rather than the                  2.1, 2.3 and 2.4).
       last, an error of about 6.5 m.
DR-4   The mean of C over all lags equals the    serious    The noise estimate is the mean magnitude  Bench run zero_sum_code, a
       sum of the chips times the mean bin,                 of C over all lags, as "Low-Complexity    zero-sum code with noise, against
       which is zero for a zero-sum code. The               Localization using Standard-Compliant     the model.
       threshold then falls to c times the                  UWB Signals" defines it in section 4.3
       peak, and a noise lag ahead of the peak              (section 2.3).
       crosses it in about 45% of frames at a
       20-sigma peak.
DR-5   A configuration reset clears rx_enable    serious    Each domain's reset is asserted and       Bench run reset_isolation, with a
       through the asynchronous arc of the                  released on its own clock edge, and only  configuration reset alone during a
       reset tree, inside the setup window of               the synchronizer sees the raw port. An    search and a core reset alone
       the sequencer's clk_core flops, and can              accepted access whose core side is reset  during an AXI memory read, each in
       leave the sequencer in an illegal state.             ends with SLVERR, and no transfer is      mid-traffic, and an access in the
       A core reset during an AXI memory read               accepted while either domain is in reset  first cycle after each reset ends.
       leaves an accepted read without data.                (section 5.2, and the interface
                                                            specification, section 11).
DR-6   Report words carry no type. When the      serious    Every word has a 4-bit type in            Bench run report_backpressure,
       FIFO drops words while rpt_ready is low,             rpt_data[63:60], and a payload word       with rpt_ready held low until the
       or a reset empties it mid-frame, the MAC             holds 56 decisions. After a drop the      FIFO overflows and a core reset
       takes the end-of-frame word for payload              rest of the frame is dropped, and a       mid-frame, both checked word by
       and stays out of step into the next                  truncated end-of-frame word follows in    word.
       frame.                                               an entry kept free for it (interface
                                                            specification, section 4).
DR-7   With the peak at lag 10 and the first     serious    The sample of the first path is counted   Bench run first_path_wrap, with
       path at lag 2040 after the search-back               back from the sample of the peak in the   the peak near lag 0 and the
       wraps, the timestamp is 256 cycles late              last symbol, so a search-back across the  leading edge across the wrap.
       (2.13 us, about 640 m).                              start of the symbol takes 256 cycles off
                                                            the cycle field (section 2.3).
DR-8   SRAM input hold reaches about 1.0 ns      serious    The SRAM clock pins are early by at       Placed and routed timing at both
       (DIN, BM) at the slow corner. A 0.4 ns               least 0.4 ns at the fast corner (about    corners, with hold on every SRAM
       early SRAM clock and 0.38 ns of                      0.8 ns at the slow corner), and the       input and the number of delay
       clock-to-output miss it by about 0.3 ns,             delay cells still needed are counted in   cells in the run record.
       and the early offset shrinks to about                the cell and area budget (section 4).
       0.2 ns at the fast corner, so about 580
       inputs would need the only hold cell on
       the list.
DR-9   The outline was sized from the die and    minor      The core is sized at 52% with the tree    The project's utilization script
       came to 53.2%, with a low cell area. The             and repair included. The first            on the final database.
       flops alone take about 537,000 um2, and              floorplan was 2,630 × 1,315 um, and the
       the clock tree and repair add 15 to 20%.             outline fixed at RTL freeze from the
                                                            measured area is 2,664 × 1,332 um
                                                            (section 7.1).
DR-10  The 512x64 macro reads in 6.3 to 6.7 ns   minor      Access times are given for each macro,    Placed and routed timing at both
       at the slow corner, not in 5.3 ns.                   and read data are registered at the       corners, with slow-corner setup on
                                                            macro with no logic in front (section     every SRAM read path.
                                                            4).
DR-11  Paths between clk_core and clk_cfg sit    minor      The chip delivers clk_cfg within 150 ps   Placed and routed timing at both
       at the edge of hold. Separate port trees             of clk_core, the SDC adds that to the     corners, with fast-corner hold on
       take the full 5% derate on each                      uncertainty between the clocks, the       every crossing path.
       insertion delay, and the chip's divider              clk_cfg tree is built to the clk_core
       can offset clk_cfg at the ports.                     insertion delay, and hold on crossing
                                                            bits is repaired (section 5.1, and the
                                                            integration notes, section 2).
DR-12  With the slip sign of the first           serious    An upward wrap is a slip of -1 and a      Bench run clock_offset.
       specification an upward phase wrap added             downward wrap a slip of +1 (section
       1 to the offset. A larger phase moves a              2.4).
       pulse to a lower sample, so each slip
       pushed a drifting pulse further away,
       and the profile smeared at +40 ppm in
       the clock_offset run.
DR-13  At 32 lanes the detection search takes    serious    Early and late gates three bins wide on   Bench runs clock_offset at +40 and
       4,096 cycles, 16 symbols, in which a 40              each side, a fine search that places the  -40 ppm and drift. The model
       ppm offset moves the pulse by about 1.3              tracked bin before the loop starts, a     passes all 14 acquisition starts
       windows. Early and late gates one bin                move limit of four codes an update and    at each offset (section 11.2).
       wide then miss the pulse at the start of             gains kp 2, ki 9 by default (section
       acquisition, and the loop cannot capture             2.4).
       it.
DR-14  Clearing rx_enable during a frame         serious    The abort stops every unit two cycles     Bench runs registers and
       returned the sequencer to idle but left              after rx_enable is seen at 0, cancels a   reset_isolation.
       the slicer driving decisions and an                  running turnaround and flushes the open
       armed trigger firing after the frame had             payload word ahead of the aborted
       ended.                                               end-of-frame word (section 2.6, and the
                                                            interface specification, section 10).
DR-15  clk_cfg written as 16.667 ns has no       minor      The constraints write clk_cfg as 16.666   Placed timing of the paths between
       short common period with the 8.333 ns of             ns, exactly twice clk_core (section       the clocks.
       clk_core, so the timer paired edges 1 ps             5.1).
       apart on the paths between the clocks.
DR-16  Nothing in the frame marks the timestamp  serious    Release 1.1 searches for the start-of-    Bench runs sfd (0 ppm) and
       or the first payload bit. With 4 symbols             frame delimiter from the end of           sfd_edges (+40 and -40 ppm):
       a try, an identical frame detected on                acquisition, places the timestamp on the  identical frames detected on the
       its second try ends acquisition 4                    symbol after it and starts the payload    first and a later try give one
       symbols later, so its timestamp moves by             grid there (section 2.9). With            timestamp against the frame.
       1,024 cycles (8.5 us) against the frame              DELIMITER.length at 0 the block stays as
       and no field shows it. The payload grid              release 1.0.
       counts from the first path, so the
       slicer can start in the preamble or
       inside the payload.
DR-17  A phase slip was said to need two words   minor      The claimed loss does not occur. Section  Bench run drift, frame
       of one bank in a cycle, so that one                  2.1 now names the lost sample of a +1     clock_offset_slips: the profile
       sample in eight would be lost or added 8             slip from an odd offset, one sample a     against the bank-rule model and
       bins away. The profile read through the              slip like the named loss of a -1 slip,    against the ideal accumulation,
       memory window equals the bank-rule                   and the bank rule is kept. Section 11.1   short by exactly the named sample
       model, and at a constant offset, odd or              lists every named loss with the exact     at each named bin (passes). A -1
       even, every sample is added once.                    sample.                                   slip from an odd offset is checked
       Against an ideal accumulation (sample n                                                        on the model only (section 11.1).
       into bin (n + o(n)) mod 2048) a +1 slip
       from an odd offset also drops the last
       sample of the cycle before, which the
       straddling bank had left for the next
       cycle. Section 2.1 named only the empty
       bin of a +1 slip. In the drift run bin
       2046 held 172 against an ideal 174.
DR-18  After a near OOK frame (ones about 400,   none       The levels restart at lvl1 = OOK_LEVEL    Bench run payload: a strong and a
       zeros 40) a weaker frame (ones 150) was              and lvl0 = 0 at every payload start       weak OOK frame back to back with
       said to decide every bit 0, because the              (section 2.5), so nothing carries over.   OOK_LEVEL 150. Every decision
       threshold would carry over.                                                                    matches the model and the bits
                                                                                                      sent, and the weak frame's first
                                                                                                      three ones (window sums 140 to
                                                                                                      148) would be 0 under the carried
                                                                                                      threshold of 210.
DR-19  Detection places the pulse only within a  serious    Three group sums over windows 0 to 2      Bench run drift, from detection to
       group of four windows, and the tracked               place the tracked bin on the group of     first path at each window of the
       bin is the detection lag plus one. At                the pulse before the loop starts, and     coarse group and both group edges
       +40 ppm the pulse drifts by about 1.6                the loop updates from window 4 with the   at +40 and -40 ppm, with adc_phase
       windows between the detection                        gains kp 2, ki 9 (section 2.4). Other     at every symbol, the timestamp and
       accumulation and the start of                        reset values of LOOP alone did not help   the first path against the model.
       acquisition. With the pulse in window 2              (section 11.2).                           The model's sweeps of section
       or 3 of its group the loop moves the                                                           11.2.
       phase by about 2 codes a symbol against
       a drift of 2.6, the pulse leaves the
       late gate and the timestamp is 80/32 and
       149/32 of a window early.
DR-20  With rpt_ready low, a frame that finds    none       The end-of-frame word waits in the end    Bench run report_backpressure:
       the FIFO full after the previous frame's             state for a free entry, STATUS.busy       frame A fills the FIFO with
       truncated end-of-frame word was said to              stays 1 and no frame starts before it is  rpt_ready low from its start,
       lose its own end-of-frame word, or to                written (the interface specification,     frame B drops all ten of its other
       start the next frame before it.                      section 4).                               words, and a start request waits
                                                                                                      until the FIFO drains. Both frames
                                                                                                      match the model word by word. The
                                                                                                      part fails on a copy of the RTL
                                                                                                      that writes the end word without a
                                                                                                      free entry, and on an expected end
                                                                                                      word of frame B with one bit
                                                                                                      changed (section 11.3).
DR-21  With the fine search and the first loop   serious    The reset values of LOOP are kp 2 and ki  The gain study of section 11.2 on
       update after window 4, the default gains             9 (section 2.4, and the interface         the model, and bench runs drift
       kp 3, ki 11 charged the integrator too               specification, section 7). The model      and clock_offset.
       slowly for +40 ppm. Over the coarse                  then passes every start and placement of
       group at det_symbols 1, 4 and 16, 13 of              section 11.2. Starting the profile four
       48 placements were 46/32 to 50/32 of a               symbols later, which costs 1,024 cycles
       window early, and two identical frames               a frame, was not needed.
       detected on tries 1 and 2 gave -17/32
       and -47/32.
DR-22  A fine search with a sum for each of the  serious    Three group sums of three bins each       Synthesis of the timing loop
       eleven bins t0 - 5 to t0 + 5 synthesized             (section 2.4), about 4,700 um2 after      before and after, and the
       to about 27,000 um2 after scan, about                scan.                                     utilization of the closing run
       four times the room that the outline                                                           (section 10).
       leaves below 52% (section 7.1).
DR-23  With flat fine sums, as when adc_valid    minor      A tie keeps the middle group, t0 + 1      Bench run drift, frame
       stays low through windows 0 to 2, the                (section 2.4).                            detect_drift_quiet, with adc_phase
       tie rule took the lowest bin, t0 - 5,                                                          at every symbol against the model.
       and the timestamp came out 123/32 of a                                                         The case generator asserts that a
       window early against 17/32 with the                                                            tracked bin two bins off would
       samples present.                                                                               change adc_phase.
DR-24  With acq_symbols of 1 or 2 the fine       minor      The tracked bin is t0 + 1 from the start  The timing loop's unit bench
       search never ends, and the tracked bin               of acquisition until the search ends      (make check-loop, frames
       that the planned delimiter search                    (section 2.4).                            one_symbol and two_symbols) reads
       (section 2.9) decides at was undefined.                                                        the tracked bin inside the loop.
                                                                                                      Bench frames detect_drift_acq_1
                                                                                                      to _3 check the timestamp and
                                                                                                      first path at the ports.
DR-25  The detection word that sets t0 can be    minor      The loop takes t0 a cycle later, so that  The timing loop's unit bench
       written in cycle A - 1, and the gates of             every sample of window 0 is gated with    (make check-loop, frame
       cycle A were then formed with the                    the frame's own t0, as section 2.4        late_word), run by make ci. Its
       previous frame's tracked bin.                        requires.                                 self-test rebuilds the former
                                                                                                      timing from the loop's earlier
                                                                                                      pipeline and fails there (make
                                                                                                      check-loop-selftest).
DR-26  With the loop tracking after              serious    The first path samples the offset and     Bench run sfd_edges, frames at +40
       acquisition, the timestamp n_fp + 2048m              phase of the marker at fp_go, after the   and -40 ppm with the marker after
       of the plan used the offset of the last              loop's last update, and fp_go stays out   several slips.
       acquired symbol. At +40 ppm with the                 of cycles 252 to 255 of a period
       marker 30 symbols after acquisition                  (section 2.9).
       three slips put it 114/32 of a window
       early, and identical frames on tries 1
       and 2 91/32 apart.
DR-27  A slip can put two anchors (r = 0) in     serious    Every decision after the first counted    Bench run sfd_edges, pulse near
       one decision's span or none, so counting             one is counted, and the timestamp no      bin 2039 at +40 ppm and near bin 9
       periods and counting symbols part. Not               longer counts periods. The first path     at -40 ppm.
       counting an anchorless decision lost a               places the peak among the 2,048 samples
       delimiter symbol, and counting it put                from the cycle X of the deciding
       the timestamp a whole symbol late.                   decision (section 2.9).
DR-28  (peak - o) mod 2048 and (t - o) mod 2048  serious    As DR-27. The window of 2,048 samples     Bench run sfd_edges.
       can wrap in different periods. With t =              from 8X holds the marker's anchor about
       2041, peak = 2042 and o = 2042 the                   1,030 samples in, far from either edge.
       timestamp came out one symbol (2.13 us)
       early, in 11 to 20 of 112 frames near
       the period edge.
DR-29  A frame detected on a later try can       serious    Not taken. Slicing before the first path  Bench runs sfd and sfd_edges: the
       reach its delimiter before the full                  would need the grid from the anchor and   later try flags payload missed,
       search ends. With e = 8 decisions after              the report words reordered. The block     and a frame with e = 11 and
       the one that found it and start_symbols              flags payload missed, and section 2.9     start_symbols 15 keeps its
       1 the payload start has passed, so that              gives the preamble a frame needs after    payload.
       frame loses its payload while the same               acquisition.
       frame on try 1 keeps it.
DR-30  A pattern that overlaps itself completes  serious    Pattern bit L - 1 must be 1, and section  Bench run sfd_patterns: 1010 with
       early on one wrong preamble decision.                2.9 gives the rule for the patterns that  the wrong symbol gives the
       With 1010 and the symbol two before the              one wrong decision cannot move (1011,     documented early marker, 1101 is
       delimiter decided 1, the marker is two               1100, 1101, 1110 at L = 4).               found on its own symbol.
       symbols (4.27 us) early. Leading zeros
       add nothing.
DR-31  A missed delimiter was matched in the     serious    The search gives up with delimiter        Bench run sfd_patterns, one
       payload's decisions. With L = 4 the                  timeout once its decisions hold more 1s   delimiter symbol wrong with
       payload matched 1101 within 40 decisions             than the pattern plus one (section 2.9).  payload after it.
       in 92 to 95% of frames, so delimiter
       timeout was rarely reported.
DR-32  The sign of a plain +1 minus -1 sum       serious    The decision weighs +1 bins by the -1     Bench run sfd_patterns, code with
       follows the noise floor when chips 0 to              count and -1 bins by the +1 count, N E+   22 and 10 chips, noise 0 to 7,
       31 hold more +1 than -1 chips. With 22               < P E- (section 2.9), for about 8,000     pulse 8.
       and 10 chips, noise 0 to 7 and pulse 8               um2 (section 7.5).
       an inverted symbol summed to +30 and the
       delimiter was missed.
DR-33  The outline was fixed at 52% utilization  serious    Not avoidable by the marker itself. The   Trial synthesis and the ECO
       and the final layout of release 1.0                  trial synthesis adds 21,060 um2 (section  configuration's goals.
       stands at 51.95%, so the marker cannot               7.5), and the ECO carries its own
       be added within the outline's                        utilization goal (section 10).
       utilization.
DR-34  With loop_enable clear the pulse drifts   minor      Section 2.9 states that the search needs  Reference model only. No bench run
       off t, and at 40 ppm decisions fail                  loop_enable unless the drift stays below  clears loop_enable with the search
       about 30 symbols after the fine search,              about 1.5 windows.                        on.
       so every frame with 64 acquired symbols
       ends in delimiter timeout.
DR-35  With acquisitions of 3 to 8 symbols at    minor      Section 2.9 asks for at least 64          Reference model only.
       40 ppm the marker's timestamp was up to              acquired symbols with the search on.
       88/32 of a window off, because the
       profile shows the pulse before the loop
       pulls it onto t.
DR-36  c_p = c_fp(marker) + 256 start_symbols    minor      Section 2.9 now gives the payload start   Bench run sfd_edges checks the
       of the plan was one cycle early against              through the base cycle of section 2.5.    first dec_valid cycle.
       the rule of section 2.5 whenever fp mod
       8 < o mod 8.
DR-37  The interface did not give the cycles of  minor      The interface specification, sections 2   Bench runs sfd (adc_phase at every
       the delimiter timeout and payload missed             and 5, give both.                         symbol) and sfd_abort (word
       words, and said adc_phase changes only                                                         cycles).
       in acquisition.
DR-38  An abort or a configuration reset in      minor      From U on the abort wins, and only the    Bench run sfd_abort.
       cycles U and U + 1 of a deciding                     aborted end-of-frame word follows
       decision had no stated order against a               (section 2.9).
       match, a timeout or fp_go.
DR-39  Timeout + 1 below L always times out, an  minor      Lengths above 8 act as 8, and section     Bench run sfd_patterns.
       all-zero pattern is found on the                     2.9 requires timeout + 1 >= L and
       preamble, and lengths 9 to 15 were                   pattern bit L - 1 at 1.
       unspecified.
DR-40  These held when checked. No hit lies      none       None needed.                              Bench runs sfd, sfd_edges and
       between r = 994 and 1,022, and one                                                             sfd_abort, and the twelve runs of
       decision falls in each period through                                                          release 1.0 on the patched RTL.
       slips. The first path ends at least 38
       cycles before the marker's. A delimiter
       that completes on decision T is found.
       The end-of-frame word arrives under
       back-pressure with its flags, and length
       0 behaves as release 1.0.
Cells  The specification's cell limit is         not taken  None. The 31,000 is an estimate, and      Cell count of the first synthesis,
       62,000, twice the 31,000 of the                      synthesis settings alone can move a cell  31,726 at 32 lanes, reported
       requirements, so a design far above the              count by half, so the limit is a ceiling  against 31,000.
       estimate would still pass.                           at twice the estimate. The size is
                                                            steered by the lane count instead, set
                                                            at the first synthesis to 32 lanes, the
                                                            count nearest 31,000 (section 1.3).
DR-41  Release 1.2 must not change function.     none       None needed.                              Confirmed by simulation. The 12
       Every output port was traced in every                                                          runs of the main bench and
       clk_core cycle of the 16 bench runs, on                                                        first_path_wrap, profile_range,
       the patched RTL and on release 1.1 (the                                                        sfd_edges and sfd_abort, with a
       patch reversed). This held. The 16 runs                                                        port trace beside the locked
       pass with the gate checks on, and the                                                          testbench.
       two traces are identical in every run.
DR-42  First cycle of a frame and return to      none       None needed.                              Confirmed by simulation (runs
       idle. The control gate opens on                                                                abort, sfd_abort and workload,
       rx_enable and armed in the cycle in                                                            traces identical).
       which start can be true, so DETECT_START
       is entered on the same edge as in
       release 1.1. The abort pulse after CLOSE
       and eof_push after ABORT are high in
       IDLE and hold the gate open for the edge
       that clears them. marker_go and
       payload_open are 0 before IDLE is
       reached. This held.
DR-43  An abort in each gated unit. The timing   none       None needed.                              Confirmed by simulation (runs
       loop, the accumulator timing group and                                                         abort and sfd_abort).
       the marker take abort or frame_start in
       their enables. In the responder an abort
       only clears counting_q, which is itself
       in the enable, so a closed gate loses
       nothing. This held.
DR-44  Release of each domain's reset. Every     none       None needed.                              Confirmed by simulation for the
       gated flop keeps its asynchronous reset                                                        bridge, sequencer and report
       and no group has a load due in the first                                                       stream (run reset_isolation).
       cycle after either reset ends. After a                                                         Window gates by reading only.
       configuration reset alone, !cfg_ready
       keeps the bridge gate open while the
       toggles clear. This held. The reset run
       reads a code or result window, so the
       profile window and read data gates
       (mem_req, mem_valid_q3) were checked
       under reset by reading only.
DR-45  An AXI write to a register behind a       none       None needed.                              Confirmed by simulation (runs
       gate. The field gate opens exactly on                                                          registers, sfd and sfd_patterns).
       reg_write and the request gate exactly
       in ACCEPT, which were the only load
       cycles in release 1.1. A write of a
       nonzero DELIMITER length opens the
       marker gate on the edge at which the
       symbol sum first loads. A write of
       length 0 keeps it open one more cycle
       (search_on_q), so the sum clears. This
       held.
DR-46  Window reads of the profile SRAMs, a      none       None needed.                              Confirmed by simulation (registers
       group that never loads in the workload                                                         with 25 and profile_range with
       (window and read data gates open 0 of                                                          1,024 window cycles, traces
       63,581 cycles). Each enable equals the                                                         identical).
       release 1.1 load condition, so removing
       the hold multiplexers changes nothing.
       This held.
DR-47  Back-pressure on the report stream.       none       None needed.                              Confirmed by simulation (run
       rpt_valid keeps the output gate open                                                           report_backpressure, output gate
       while rpt_ready is low, so the port                                                            open 43,410 cycles, traces
       stays out of the enable. A push into a                                                         identical).
       full store opens the store gate and the
       drop is counted. An end-of-frame word
       waiting for room holds the gate open
       through eof_pending. This held.
DR-48  A release 1.1 load condition that an      none       None needed.                              Reading, with the port traces of
       enable leaves out. The word group                                                              DR-41.
       repeats the control case step by step,
       and the MARKER timeout term is the
       negation of the two earlier branches.
       marker_found is high only in SEARCH or
       MARKER, because the marker counts only
       with marker_search. dec_strobe and
       last_decision cover frame_dec_valid and
       frame_last_bit. No omission was found.
DR-49  Late enables. The longest new enable      none       None needed.                              Reading only. The clock gating
       cones are the loop gate (an OR of 13                                                           checks of the func mode at both
       flops) and the store gate (7 terms with                                                        corners were not run.
       a 6-bit compare), at most four gate
       levels. The enables from clk_cfg
       (rx_enable, the DELIMITER length decode,
       request_toggle and cfg_ready) are a flop
       and one or two gates. In the func mode
       no enable depends on a block input port.
       The gate setup is taken at the cell's
       clock pin, which is earlier than the
       leaves by the gated subtree, and leaves
       most of a period. No failing path was
       found.
DR-50  Section 6.1 states that no new enable is  minor      Section 6.1 now names the reset ports as  Scan shift through all nine chains
       a combinational function of a block                  the enables' port paths in shift mode.    and the four-state reset check on
       input port. In shift mode the reset                  The !rst_n term stays, and the tester     the RTL and both netlists pass on
       synchronizers are bypassed, so the                   holds both resets steady in shift.        lp-3.
       !rst_n term of all 14 new enables comes
       combinationally from rst_core_n or
       rst_cfg_n. The term also does nothing in
       func mode, because every gated flop is
       reset asynchronously and the term is 0
       from the first edge after release.
DR-51  With the delimiter search on, the marker  minor      State in section 6.2 that the workload    Confirmed by simulation (gate open
       gate is open in 138,057 of the 165,885               runs with the delimiter off and the       counts in runs workload and sfd).
       cycles of the sfd run, idle included,                marker gate saves nothing with it on.
       because search_on alone opens it and the             Narrowing the sum's clock needs its own
       symbol sum runs whenever the length is               proof that the first counted decision
       nonzero. In the workload (length 0) it               still sees a whole symbol.
       opens once. The saving of this gate is
       therefore only that of the release 1.0
       configuration.
DR-52  The workload run has 63,581 clk_core      minor      Give the power run the frame window       Confirmed by simulation for the
       cycles, of which 33,165 lie outside the              (workload_start_ns to workload_end_ns,    gate open counts. Power itself was
       frame (setup and the code table load),               which the testbench prints) and measure   not run at first. Closed: runs
       and release 1.2 power takes no window,               both releases there, or state in section  frame-1.1 and frame-1.2 give 48.80
       so the idle half earns full gating                   6.2 that the figure averages a run that   and 37.80 mW in the frame (33.22
       credit. In the frame the control gate is             is half idle.                             and 21.21 mW whole), section 6.4.
       open in every cycle, the loop gate in
       54%, the accumulator timing gate in 57%
       and the word gate in 16%. Back-to-back
       frames would save less than the 20.90 mW
       figure shows.
DR-53  Shift with every gate. All 21 gates, the  none       None needed.                              Reading only. The scan shift
       14 new ones and the seven of release                                                           simulation through the chains was
       1.0, take scan_en on their test enable,                                                        not run.
       and the cell passes the clock whenever
       it is high. This held.
DR-54  A group too small to pay for its gate.    none       None needed.                              Confirmed by simulation (gate open
       The smallest new group is the                                                                  counts in the workload run).
       responder's 21 flops, open in 301 of
       63,581 workload cycles. The 32 read data
       flops and the 170 window flops stay
       closed through the workload. Each gate
       costs one sg13g2_slgcp_1 and a short OR,
       which these duties repay. This held.
DR-55  Section 6.1 says the simulation checks    minor      A port-level bench run in a new bench     Run end_words (lp-mut-2): passes
       flag a load with the gate closed. The                file (rxbb_gate_tb, run end_words) ends   on the design, fails with each of
       word check of the sequencer tests only               a frame from every step that loads the    the nine enable terms removed and
       marker_found, and the marker and                     end word, each word differing from the    each of the 21 word loads dropped.
       accumulator checks list some load terms              one held, and checks the report words     Run equiv-1 (make lp-equivalence):
       but do not compare state. A wrong enable             and result registers. Each module that    all eleven proved in 39 s, each
       in the word group would pass every run.              the power patch changes is proved equal   check task failing on a dropped
                                                            to release 1.1's from reset, in every     load or enable term. Functional
                                                            output and common register, by            mode only, gates as enables,
                                                            k-induction at depth 8 with the gates     SRAM read data free.
                                                            modelled as enables. Four modules rest
                                                            on an input relation that the top's
                                                            wiring and the driving module's own
                                                            miter prove.
DR-56  Release 1.0's clock script puts every     serious    Release 1.3's copy of the clock script    Run full-1.3 builds the trees, and
       clock pin of a west channel behind the               (flow/rxbb_spare/clock.tcl) leaves every  the spare-cell report finds no
       channel's mouth buffer, the tied clock               dont_touch instance out, and its clock    spare pin on a clock net.
       pins of the spare flops and clock gates              stage reads that copy (section 7.6).
       too. The clock stage stopped on the
       first dont_touch spare (ODB-0370) in run
       spare-1.
DR-57  The floorplan check counts every          serious    The check leaves dont_touch spare flops   Floorplan check on run full-1.3
       sequential cell that is not a scan flop              out of the scan-flop count and prints     (spare flops aside). Its
       as a plain flop and fails, so the 43                 how many it left aside (section 6). The   broken-input self-test still fails
       tied spare flops, which have no scan                 spare-cell report checks that no spare    as before.
       input by design, fail it.                            is on a scan net.
DR-58  Barring buf_1 from every repair, as the   serious    Size only the weak buffers at their       Run t3: placement at 51.23% (t1:
       first plan did, trades each small buffer             cause: each buf_1 over 0.3 ns on the      51.49%). The sign-off's
       for buf_2 or buf_4 across the block:                 placement estimate after the placement    utilization goal on run full-1.3.
       53.76% at the clock tree and 54.03% at               and stitching repairs, each over 0.4 ns
       global route (run spare-1), 53.30% at                on the routed extraction where no setup
       the tree with the placement buffers kept             or hold figure worsens, and no buffer
       (run t1), against the 53.5% goal.                    sized down to buf_1 by power recovery
                                                            (section 7.6,
                                                            flow/rxbb_spare/setup.tcl).
DR-59  Spares in congested routing. Read on      minor      None in the plan beyond the keep-outs of  The reach trial (run reach-1) and
       release 1.2's global route, cluster c09              the mouths and SRAM halos. The reach      its DRC and LVS.
       lies in a window at the 99th percentile              trial takes one net in each west
       of routing occupancy and c32 and c33                 channel, the correlator and the east
       near it, and the two busiest channel                 half through spares and routes it in the
       mouths are at the 94th and 92nd                      metal layers alone.
       percentiles. A metal-only fix in such a
       window may find no free track.
DR-60  A tie cell shared with logic. The         none       Each cluster has six sg13g2_tielo of its  The spare-cell report checks every
       synthesized logic ties its own constant              own that drive only its spares, at most   tie net's loads on the final
       inputs with 146 sg13g2_tiehi, and a                  eight inputs each. This held.             database; its self-test fails on a
       spare tied from one of them, or logic                                                          tie net with a logic load and on a
       tied from a spare's tie, could not be                                                          spare input on a logic net.
       freed by a metal-only fix without
       touching the logic.
DR-61  A stage that removes, resizes, moves or   none       Spares are FIRM and dont_touch from       The spare-cell report compares
       buffers a spare: the repairs, buffer                 placement on. OpenROAD refuses to change  every spare's master, place and
       removal, the sizing stage, legalization              the master, origin or orientation of a    orientation in the final database
       and fill.                                            dont_touch cell or to destroy it, and     and the GDS with the placement
                                                            the repairs skip it. The sizing stage     stage's; its self-test fails on a
                                                            sets fixed cells LOCKED and back, which   moved, a resized and a removed
                                                            keeps their place. This held.             spare.
DR-62  Spares cost timing or displacement at     none       None needed: the same placement with and  Two placements of the plan's probe
       placement, since they are fixed before               without the clusters gave a setup WNS of  (review-place).
       repair and legalization.                             -0.478 and -0.486 ns on the estimate and
                                                            the same mean displacement. This held.
DR-63  A spare read as a fault: floating         none       None needed. This held for every check    Run spare-probe (release 1.2's
       outputs and tied inputs in the                       that was run.                             database with unrouted spares):
       structure, equivalence, crossing or                                                            structure, equivalence, crossings,
       gate-level checks, the reset X-check or                                                        electrical, constraints and clocks
       the scan shift.                                                                                pass. Run review-sim: RTL and
                                                                                                      gate-level benches pass; the reset
                                                                                                      X-check and the scan shift pass on
                                                                                                      the stitched netlist. LVS and DRC
                                                                                                      with routed spares: run full-1.3.
DR-64  A spare flop taken into a clock tree or   none       None needed: both follow the clocks and   Scan shift through the nine chains
       a scan chain.                                        scan flops from the ports, and the spare  (7,698 flops, as release 1.2); the
                                                            flop's clock pin is on a tie net and it   spare-cell report finds no spare
                                                            has no scan input. This held.             on a clock or scan net.
DR-65  Reset assertion untimed. A cleared        serious    Release 1.4 ANDs every SRAM enable and    The reset assertion report
       flop's Q changes through its RESET_B to              the strobes and adc_phase with the core   (make check-reset-assertion) on
       Q arc after a reset tree about a period              synchronizer output, selects the reset    release 1.3's routed database
       deep, which OpenSTA times only when its              values of the deep configuration fields   (run before-1.3) fails at slow;
       clear arcs are enabled, and neither the              with the configuration one, and times     on release 1.4 it passes in both
       flow nor the sign-off command enables                the clear arcs in the flow and the        modes at slow and fast (run rst-1).
       them. On release 1.3 the clears missed               report (section 5.2).
       at the SRAM pins (-4.42 ns), the ports
       (-1.26 ns), clk_cfg (-1.35 ns) and the
       core from the configuration fields
       (-1.12 ns).
DR-66  Reset gates that reach the ports in       serious    The gates and multiplexers are open in    The report in shift mode on release
       shift mode. ANDed with the bypassed                  shift mode (ORed with scan_mode).         1.4's placement; the sign-off
       reset, the strobes took a combinational                                                        timing in shift mode (run
       path from rst_core_n to the outputs in                                                         rst-1-sig).
       shift mode, against the reset port's
       8.333 ns bound and the outputs' 16 ns
       budgets (-10.98 ns at placement).
DR-67  CI ran the function checks of release     serious    CI's function lane runs design, bench,    CI run ci-14.
       1.0's RTL and of release 1.1's patched               coverage and mutants of the released
       copy, not of the released RTL, so a                  configuration (signoff/rxbb_rst.toml).
       change to a patch could break the
       released block with CI passing.
=====  ========================================  =========  ========================================  ==================================
