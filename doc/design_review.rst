############################
Solofrana-RXBB Design Review
############################

===========
1. Findings
===========

The plan was checked before design work by working concrete cases through it:
area and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding
below was shown with a case that fails. All but the last are fixed in the
specification, and the last was not taken for the reason given. Sections cited
are those of the specification unless another document is named.

=====  ========================================  =========  ======================================  ==============================
ID     Failing case                              Severity   Fix or reason for none                  Test or run
=====  ========================================  =========  ======================================  ==============================
DR-1   At 96 lanes a set leaves 96 results, but  serious    One hold chain for each group of 32     Bench run workload at the
       a single hold chain shifts out only 64               lanes, so the results of a set leave    chosen lane count, which
       before the next set boundary. Either 32              within 32 cycles. At 96 lanes both      prints search_cycles and
       results a set are overwritten, or the                result memories are written in the      search_total_cycles and checks
       search stretches to 2,080 cycles,                    same cycle (section 2.2).               every lag against the model.
       199,680 lane-cycles against 139,264.                                                         Bench run lanes_unload shows
                                                                                                    the unload keeping up at 96
                                                                                                    lanes.
DR-2   Detection searches only the lags that     serious    During detection four adjacent windows  Bench run detect_offsets, with
       are multiples of four on a profile of                are summed into each searched bin,      the pulse at each of the four
       1.04 ns bins. A pulse with its energy in             samples 0 to 3 into bin 8a and samples  offsets between searched lags.
       bins 1001 and 1002 falls between lags                4 to 7 into bin 8a + 4 (section 2.1).
       1000 and 1004, so detection sees only
       noise in about half of the frames.
DR-3   A 40 ppm clock offset moves the pulse by  serious    The timing loop tracks the detected     Bench run clock_offset at +40
       0.082 windows a symbol. Over 256                     peak during acquisition, and each       and -40 ppm. The profile peak
       averaged symbols it smears across about              phase wrap slips the accumulation by    stays within one window and
       21 windows, and the leading edge belongs             one bin. The timestamp counts the       the timestamp matches the
       to the first symbol rather than the                  slips in (sections 2.1, 2.3 and 2.4).   model.
       last, an error of about 6.5 m.
DR-4   The mean of C over all lags equals the    serious    The noise estimate is the mean          Bench run zero_sum_code, a
       sum of the chips times the mean bin,                 magnitude of C over all lags, as        zero-sum code with noise,
       which is zero for a zero-sum code. The               "Low-Complexity Localization using      against the model.
       threshold then falls to c times the                  Standard-Compliant UWB Signals"
       peak, and a noise lag ahead of the peak              defines it in section 4.3 (section
       crosses it in about 45% of frames at a               2.3).
       20-sigma peak.
DR-5   A configuration reset clears rx_enable    serious    Each domain's reset is asserted and     Bench run reset_isolation,
       through the asynchronous arc of the                  released on its own clock edge, and     with a configuration reset
       reset tree, inside the setup window of               only the synchronizer sees the raw      alone during a search and a
       the sequencer's clk_core flops, and can              port. An accepted access whose core     core reset alone during an AXI
       leave the sequencer in an illegal state.             side is reset ends with SLVERR, and no  memory read, each in
       A core reset during an AXI memory read               transfer is accepted while either       mid-traffic, and an access in
       leaves an accepted read without data.                domain is in reset (section 5.2, and    the first cycle after each
                                                            the interface specification, section    reset ends.
                                                            9).
DR-6   Report words carry no type. When the      serious    Every word has a 4-bit type in          Bench run report_backpressure,
       FIFO drops words while rpt_ready is low,             rpt_data[63:60], and a payload word     with rpt_ready held low until
       or a reset empties it mid-frame, the MAC             holds 56 decisions. After a drop the    the FIFO overflows and a core
       takes the end-of-frame word for payload              rest of the frame is dropped, and a     reset mid-frame, both checked
       and stays out of step into the next                  truncated end-of-frame word follows in  word by word.
       frame.                                               an entry kept free for it (interface
                                                            specification, section 4).
DR-7   With the peak at lag 10 and the first     serious    The sample of the first path is         Bench run first_path_wrap,
       path at lag 2040 after the search-back               counted back from the sample of the     with the peak near lag 0 and
       wraps, the timestamp is 256 cycles late              peak in the last symbol, so a           the leading edge across the
       (2.13 us, about 640 m).                              search-back across the start of the     wrap.
                                                            symbol takes 256 cycles off the cycle
                                                            field (section 2.3).
DR-8   SRAM input hold reaches about 1.0 ns      serious    The SRAM clock pins are early by at     Placed and routed timing at
       (DIN, BM) at the slow corner. A 0.4 ns               least 0.4 ns at the fast corner (about  both corners, with hold on
       early SRAM clock and 0.38 ns of                      0.8 ns at the slow corner), and the     every SRAM input and the
       clock-to-output miss it by about 0.3 ns,             delay cells still needed are counted    number of delay cells in the
       and the early offset shrinks to about                in the cell and area budget (section    run record.
       0.2 ns at the fast corner, so about 580              4).
       inputs would need the only hold cell on
       the list.
DR-9   The outline was sized from the die and    minor      The core is sized at 52% with the tree  The project's utilization
       came to 53.2%, with a low cell area. The             and repair included, about 2,610 ×      script on the final database.
       flops alone take about 537,000 um2, and              1,305 um for the first floorplan, and
       the clock tree and repair add 15 to 20%.             fixed from measured area at RTL freeze
                                                            (section 7.1).
DR-10  The 512x64 macro reads in 6.3 to 6.7 ns   minor      Access times are given for each macro,  Placed and routed timing at
       at the slow corner, not in 5.3 ns.                   and read data are registered at the     both corners, with slow-corner
                                                            macro with no logic in front (section   setup on every SRAM read path.
                                                            4).
DR-11  Paths between clk_core and clk_cfg sit    minor      The chip delivers clk_cfg within 150    Placed and routed timing at
       at the edge of hold. Separate port trees             ps of clk_core, the SDC adds that to    both corners, with fast-corner
       take the full 5% derate on each                      the uncertainty between the clocks,     hold on every crossing path.
       insertion delay, and the chip's divider              the clk_cfg tree is built to the
       can offset clk_cfg at the ports.                     clk_core insertion delay, and hold on
                                                            crossing bits is repaired (section
                                                            5.1, and the integration notes,
                                                            section 2).
Cells  The specification's cell limit is         not taken  None. The 31,000 is an estimate, and    Cell count of the first
       62,000, twice the 31,000 of the                      synthesis settings alone can move a     synthesis, reported against
       requirements, so a design far above the              cell count by half, so the limit is a   31,000.
       estimate would still pass.                           ceiling at twice the estimate. The
                                                            size is steered by the lane count
                                                            instead, which is set at the first
                                                            synthesis to bring the count nearest
                                                            31,000 (section 1.3).
=====  ========================================  =========  ======================================  ==============================
