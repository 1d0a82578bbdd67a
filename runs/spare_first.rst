===================================================================
Run record: release 1.3, spare cells, transition bar, frame power
===================================================================

Release 1.3 is release 1.2's RTL (no change) built again by the release
flow on release 1.2's outline, floorplan and pins, with 43 spare clusters,
a signal transition limit of 1.0 ns in the sign-off's constraints and the
sign-off's power taken in the frame window. Its stages live in
build/rxbb_spare (flow/spare.mk); releases 1.0 to 1.2 keep their stages and
stamps.

Power in the frame
------------------

The power check of the sign-off command averages the activity of its own
simulation of the workload run. The bench prints FIGURE workload_start_ns
and FIGURE workload_end_ns, 1,575 ns and 255,145 ns of the 529,967 ns run,
so the frame is 48% of it. frame-1.1 and frame-1.2 are the power check
alone (``signoff run CONFIG --only power``) on release 1.1's database
(configuration signoff/rxbb_eco_frame.toml) and on lp-4's
(signoff/rxbb_lp_frame.toml), each a copy of the release's configuration
with the window in its [power] table. Their whole-run figures equal those
of signoff-e1 and lp-4-signoff. The parts come from each run's instance
power (checks/power_parts.py, which stops unless the parts add up to the
run's own sequential, clock, logic and SRAM figures within 0.001 mW).

=====================  ============  ============  ============  ============
Part                   1.1 whole     1.1 frame     1.2 whole     1.2 frame
                       (mW)          (mW)          (mW)          (mW)
=====================  ============  ============  ============  ============
Flops                  16.05         20.87         8.49          13.70
Clock buffers          12.18         14.31         7.86          10.61
Clock gates            0.08          0.10          0.11          0.13
Logic                  2.38          3.07          2.23          2.91
SRAMs                  2.52          10.45         2.52          10.45
Total                  33.224        48.803        21.210        37.802
=====================  ============  ============  ============  ============

The SRAMs are read and written in the frame alone, so their estimate
quadruples in it; the gated flops load more often in the frame, so release
1.2's saving against release 1.1 is 22.5% there against 36.2% over the
whole run. Release 1.3's power goal is 37.802 mW and 4%, at most 39.31 mW,
written into signoff/rxbb_spare.toml with the run that gave it.

Weak buffers of release 1.2
---------------------------

``make transition-report TRANSITIONS_STAGE=build/rxbb_lp/8_size``
(flow/scripts/transitions_report.tcl: the stage's database and its slow
extraction, the kit's cell Liberty) read lp-4's final timing as probe
lp-4-buffers had: 6,362 buf_1, of which 1,022 switch slower than 0.40 ns,
and a worst signal transition of 1.498 ns at fanout19649/X, a buffer of the
routed repair. Traced back through the stages' databases by name and
master, the 1,022 came from

- 576 from the design repair inside timing-driven global placement (names
  place*), which buffers high fanout with the smallest buffer while the
  cells still lie in a heap, against a slew target on that estimate;
- 171 from the stitching stage's repair of the scan enable tree;
- 272 that were larger buffers which the clock stage's power recovery sized
  down to buf_1;
- 3 from later repairs.

477 of them drive eight loads, the Liberty's fanout limit. On the
placement estimate at the slow corner the same placement read 1,957 buf_1
over 0.3 ns and 527 over 0.4 ns: the estimate reads about half the routed
transition.

The fix at the cause
--------------------

A first flow barred buf_1 from every repair of release 1.3 (design, setup,
hold and power) and kept no buffer of the timing-driven global placement
(spare-1). Its clock stage stopped at once on a spare: release 1.0's clock
script puts every clock pin in a west channel behind the mouth buffer, the
tied clock pins of spare flops and gates too, and the first dont_touch spare
stopped the stage with ODB-0370 (DR-56). Release 1.3's copy of the clock
script leaves dont_touch instances out. spare-1 then reached 53.76% at the
clock tree and 54.03% at global route, against the 53.5% goal (DR-58), and
its route had 0 DRC and -0.501 ns at slow on its extraction; it was cut off
in the ECO stage with the session and not used. t1 (a trial folder) kept the
placement's own buffers with buf_1 still barred: 51.49% at placement and
53.30% at the clock tree, and spare-2, a clean clone of the same flow, read
the same 53.30% at the tree before it was stopped at global route. t2, a trial
with buf_1 allowed and another placement setting, was stopped before its
results were read, and nothing was taken from it.

The flow of release 1.3 therefore keeps buf_1 for the repairs and sizes the
weak ones where they are made (flow/rxbb_spare/setup.tcl,
flow/scripts/transitions.tcl):

1. After the placement stage's design repairs, each buf_1 over 0.3 ns on the
   placement estimate at the slow corner, with the test inputs free so that
   the scan enable tree counts, is replaced by buf_2 and then buf_4 until it
   meets 0.3 ns (flow/scripts/place_spare.tcl).
2. The clock stage does the same for the stitching's buffers before it
   builds the trees, and bars buf_1 from power recovery alone, so that no
   buffer is sized down to it (flow/scripts/cts_spare.tcl).
3. The sizing stage sizes each buf_1 still over 0.4 ns on the routed
   extraction at slow, keeping a step unless it takes the worst setup or
   hold slack below zero, or below its value before where that was already
   negative (flow/scripts/size_spare.tcl).

t3 (a trial folder, eight threads) ran the placement of this flow: 51.23%
(t1: 51.49%), slow setup WNS 0.000 ns on the estimate, 1,666 buf_1 sized,
2,766 left, 75 over 0.4 ns and a worst signal transition of 0.776 ns on the
estimate. Its later stages were cut off with the session.

Run full-1.3
------------

full-1.3 is ``make signoff`` (release 1.3 by default) on a clean clone of
commit 9f69754 with an empty build folder, at eight threads, 1 h 44 min in
all. Its stage summaries:

=========  =================================================================
Stage      Result
=========  =================================================================
Placement  172 s; 51.23% (release 1.2's lp-4 before the spares: 50.73%),
           slow setup WNS 0.000 ns on the estimate, 1,161 spare and tie
           cells, 1,666 buf_1 sized, 2,766 buf_1 left, 75 over 0.40 ns and
           a worst signal transition of 0.776 ns on the estimate
Stitching  1,468 new buf_1, nearly all on the scan enable tree (four to
           eight loads, SCE pins and buffers)
Clock      1,104 weak buffers sized before the trees; 53.20% (lp: 52.55%),
           808 hold delay cells, setup and hold met on the estimate at both
           corners
Global     overflow 0; slow setup -0.398 ns on the route estimate, -0.152
route      ns after one repair round; 53.32%
Route      1,077 s; 0 DRC, 0 antenna violations, 3.40 m of wire; slow setup
           met and hold -0.045 ns (slow) and -0.063 ns (fast) on the
           extraction
ECO        1,206 s; 265 cells added or resized; 53.42%; slow setup -0.131 ns
           (TNS -0.642 ns) on its extraction with the kit's cell Liberty
Sizing     581 s; 7 cells sized for setup and 64 weak buf_1; 23 cells moved,
           137 nets routed again; one antenna violation left after both
           rounds of diodes; slow setup +0.092 ns, hold +0.036 ns (slow)
           and +0.009 ns (fast) on its extraction; 53.43%
=========  =================================================================

The sign-off command (without --record) ended SIGNOFF FAIL with 27 checks
passed, DRC (1,913 s), LVS and all 13 goals among them (frame power
37.933 mW, utilization 53.428%, setup +0.313 ns, hold +0.039 ns), and
three failed:

- antenna: u_first_path/result_addr[14] broke the cumulative area rule on
  Metal2 at u_first_path/u_result1/wire19444/A, ratio 238.55 against 200.
  wire19444 is one of the ECO stage's buffers at the SRAM pins; the sizing
  stage had sized it from buf_1 to buf_2 as a weak buffer, legalization
  moved it by one site, and its 600 um input net, routed anew, took a long
  Metal2 run. Each of the two rounds of the stage added a diode beside the
  buffer (ANTENNA_306, ANTENNA_307) and the ratio stayed the same. The
  flow's own check had counted the one violation too (size summary,
  "antenna violations 1"), and the stage went on.
- electrical: 49 pins over the new 1.0 ns bar at slow, the worst
  u_first_path/_5470_/A at 1.599 ns behind the mux4_1 u_first_path/_5469_
  (1.588 ns). The flow's own reading of its slow extraction gave the same
  1.590 ns at _5469_/X (``make transition-report`` on full-1.3's database).
  Over 0.9 ns were mux4_1 gates (the approved list has no larger mux4),
  flops (sdfrbp_2, the largest), hold delay cells and a few gates, all
  driving long wires. The repairs before the sizing stage judge transition
  on the placement estimate, which reads about half the routed figure.
- record: runs/signoff.csv had no row of rxbb-spare yet.

Every own check passed on full-1.3's database: the cell-list audit of every
stage and the GDS, scan shift through the nine chains (7,698 flops), the
four-state reset on the RTL and both netlists, skew, the floorplan and the
final layout (43 spare flops aside), the views read back, and the spare-cell
report and its self-test.

The sizing stage's two fixes
----------------------------

Both misses are mended in the sizing stage (flow/scripts/size_spare.tcl),
which is the first stage that reads the routed extraction:

1. Each signal net whose transition at slow on the extraction is over
   0.9 ns, at its driver or any load, gets an sg13g2_buf_4 at its driver,
   legalized with the sized cells, and its nets are routed again with them.
   0.9 ns keeps 10% inside the bar; the flow's extraction and the
   sign-off's read the worst pin within 0.01 ns of each other.
2. After the antenna rounds, a weak buffer's new size whose nets still
   break a rule is taken back: the buffer returns to buf_1 at its place in
   the ECO's database, where its nets had routed clean, and its nets are
   routed again.

Three trials ran the stage on a copy of full-1.3's ECO database and
extraction, in folders of their own at eight threads. s1 called the
antenna repair on the incremental global route before the detailed route,
as the ECO stage does after its full global route: the repair saw no
violation there (the other nets' detailed wires were read instead), and
the detailed route then left five, two after the rounds; not kept. s2
stopped with a Tcl error when its script was edited while it ran (OpenROAD
reads a script line by line); it showed nothing. s3 ran the stage as
committed in d9e6b4b: 24 nets buffered, 64 weak buffers sized, 7 setup
sizes, 47 cells moved, 185 nets routed again, nine antenna violations after
the first detailed route, one after both rounds, and none once its weak
buffer's size was taken back; slow setup +0.103 ns, hold +0.034 ns (slow)
and +0.008 ns (fast) with the kit's cell Liberty; a worst transition of
0.916 ns at slow; 53.44%.

Run spare-3
-----------

spare-3 is ``make spare-release`` at eight threads in the project's build
folder, holding full-1.3's stages, on commit c9fd3fe, which moved the
stage's two new settings into the stage's script so that only the sizing
stage's inputs changed: the stamps of every earlier stage matched, and only
the sizing stage, fill and the GDS ran (829 s for the sizing stage). Its
result equals s3's. The stage summary (runs/excerpts/spare-3_size_summary.txt):

::

    size extraction    slow setup WNS -0.131 TNS -0.642 hold WNS 0.000 TNS 0.000  fast setup WNS 0.000 TNS 0.000 hold WNS 0.000 TNS 0.000
    size 64 weak buffers sized over 0.40 ns, 0 left
    size 24 nets over 0.90 ns get a sg13g2_buf_4 at their driver
    size 71 cells sized, 0 endpoints left below 0.050 ns
    size sized         slow setup WNS 0.000 TNS 0.000 hold WNS 0.000 TNS 0.000  fast setup WNS 0.000 TNS 0.000 hold WNS 0.000 TNS 0.000
    size 47 cells moved in legalization, 185 nets routed again
    size 1 weak buffer sizes taken back for antenna rules
    size DRC violations 0  antenna violations 0
    size extracted     slow setup WNS 0.000 TNS 0.000 hold WNS 0.000 TNS 0.000  fast setup WNS 0.000 TNS 0.000 hold WNS 0.000 TNS 0.000
    size worst slack   slow setup +0.103 hold +0.034  fast setup +2.847 hold +0.008
    size clk_cfg against clk_core, slow -0.012 ns, fast +0.052 ns
    size delay cells 828  instances 46803  utilization 53.44%  unmatched constraints 0

The 24 nets and the seven setup sizes are listed in the excerpt; the
worst, behind the mux4_1 u_first_path/_5469_, read 1.609 ns at its load.

Sign-off and own checks
-----------------------

signoff-s3 is ``signoff run signoff/rxbb_spare.toml -j 8 --record`` on
spare-3: SIGNOFF PASS, 30 checks passed, the lock included (record, rebuilt,
levels and faults not applicable), 41 minutes with DRC at 2,448 s
(runs/excerpts/signoff-s3_command.txt). Its figures: power in the frame
37.922 mW (goal at most 39.31 mW), setup +0.323 ns, hold +0.038 ns,
utilization 53.44% (goal at most 53.5%), cell area 998,553 um2, wire
3.40 m, decision latency 4, search span 4,096 and overhead 106 cycles;
electrical and antenna passed. ``make signoff-1.3-own`` on the same
database passed every own check: the cell-list audit of every stage and
the GDS (0 unlisted, spares included), scan shift through the nine chains
(7,698 flops), the four-state reset on the RTL and both netlists, skew and
insertion delay (clk_cfg against clk_core at the crossings +0.010 ns at
slow, +0.060 ns at fast; port registers spread 0.295 ns on clk_core and
0.202 ns on clk_cfg at slow, limit 0.35 ns), the floorplan and final
layout (53.44%, 43 spare flops aside), every view read back, and the
spare-cell report (every spare of the plan in place, tied and unchanged in
the final database and GDS) with its self-test.

whole-1.3 is the power check alone on spare-3 with the window taken out
(``signoff run signoff/rxbb_spare_whole.toml --only power``): 21.308 mW.
checks/power_parts.py split both runs by part (section 6.4 of the
specification) and stopped, as it should, on a copy of the frame run whose
instance list was cut to its first 20,000 lines ("sequential cells sum to
8.8779 mW against the run's 13.7348 mW").

Before and after
----------------

Release 1.2 is lp-4 (lp-4-signoff, frame-1.2, lp-4-buffers and the flow's
own final timing); release 1.3 is spare-3 (signoff-s3, whole-1.3, make
transition-report, the spare-cell report and the flow's own final timing).

==========================================  =========================  =========================
Item                                        Release 1.2                Release 1.3
==========================================  =========================  =========================
Power in the frame, typ                     37.80 mW                   37.92 mW (goal 39.31)
Power over the whole run, typ               21.21 mW                   21.31 mW
Frame: flops, clock buffers, gates,         13.70, 10.61, 0.13, 2.91,  13.72, 10.67, 0.13, 2.95,
logic, spares, SRAMs (mW)                   none, 10.45                below 0.01, 10.45
Whole run: the same (mW)                    8.49, 7.86, 0.11, 2.23,    8.50, 7.90, 0.11, 2.27,
                                            none, 2.52                 below 0.01, 2.52
Spares                                      none                       903 in 43 clusters, 258
                                                                       tie cells (table below)
buf_1 over 0.4 ns at slow                   1,022 of 6,362             3 of 3,111
Worst signal transition at slow             1.498 ns (fanout19649/X)   0.916 ns (a bank adder
                                                                       flop's Q)
clk_core mean insertion, slow/typ/fast      2.736/1.728/1.165 ns       2.758/1.734/1.169 ns
clk_cfg mean insertion, slow/typ/fast       2.861/1.801/1.233 ns       2.864/1.804/1.235 ns
Port register spread at slow (own check)    0.207 ns, 0.202 ns         0.295 ns, 0.202 ns
Hold delay cells                            554                        828
Cell area                                   978,127 um2                998,553 um2
Utilization                                 52.85%                     53.44% (goal 53.5%)
Setup, sign-off's cell Liberty              +0.238 ns                  +0.323 ns
Hold, sign-off's cell Liberty               +0.043 ns                  +0.038 ns
Setup at slow, kit's cell Liberty (flow)    +0.033 ns                  +0.103 ns
Hold at slow / fast, kit's Liberty (flow)   +0.113 / +0.032 ns         +0.034 / +0.008 ns
==========================================  =========================  =========================

The spares by kind, the same in the plan, the placement database, the
final database and the GDS (make spare-report on spare-3):

=================  =====  =================  =====
Kind               Count  Kind               Count
=================  =====  =================  =====
sg13g2_inv_1       86     sg13g2_xor2_1      43
sg13g2_inv_4       43     sg13g2_xnor2_1     43
sg13g2_buf_2       43     sg13g2_mux2_2      43
sg13g2_buf_4       43     sg13g2_a21oi_2     43
sg13g2_nand2_1     129    sg13g2_o21ai_1     86
sg13g2_nor2_1      86     sg13g2_a22oi_1     43
sg13g2_and2_2      43     sg13g2_dfrbp_2     43
sg13g2_or2_2       43     sg13g2_slgcp_1     43
sg13g2_tielo       258
=================  =====  =================  =====

Reach: from the farthest logic cell to the nearest spare of each kind,
219.0 um (xor2_1) to 237.4 um (inv_1), 280.9 to 291.4 um along x and y;
220.6 um to the nearest cluster's center.

Reach trial
-----------

reach-1 is ``make spare-reach-trial`` on a copy of spare-3's final database
(build/rxbb_spare_reach, flow/scripts/reach_trial.tcl), never released. In
each of four regions it chose the plain signal net (one to four loads, at
least 2 ns of setup slack, no clock, scan, reset, tie or port) with the
shortest route through a free inverter pair, took the pair's inputs off
their tie nets, put the pair between the net's driver and its loads, and
routed the changed nets in an incremental global route and a detailed
route, in the metal layers alone and without antenna diodes (they would be
new cells) (runs/excerpts/reach-1_changes.txt):

==========  ===============================================  ========  =======  ==================
Region      Net                                              Setup     Cluster  Driver to spares
                                                             (ns)               (um)
==========  ===============================================  ========  =======  ==================
north_west  u_profile_accumulator/u_bank_adder1/_053_        6.323     c09      16.4, 11.7
south_west  u_profile_accumulator/u_bank_adder2/_134_        6.463     c02      6.0, 9.7
correlator  u_correlator_bank/gen_lanes[11].u_lane/_079_     3.011     c22      2.8, 6.0
east        u_report_stream/_1056_                           4.550     c41      2.3, 5.7
==========  ===============================================  ========  =======  ==================

20 nets were routed again (the four nets, eight new ones, eight tie nets),
with 0 DRC and 0 antenna violations, no unrouted net, and no cell changed
in master, place, orientation or status. reach-1-sig, ``make spare-reach-signoff``
(``signoff run signoff/rxbb_spare_reach.toml --only frozen,equiv,drc,lvs``
with its own --out), passed all four: frozen (5 of 5, base layers, outline,
pins, pin order and ports kept against spare-3's final database),
equivalence with release 1.3's synthesis, DRC and LVS; SIGNOFF PARTIAL, as
a run of four checks is (runs/excerpts/reach-1-sig_command.txt). Nothing
failed. The trial ran the flow's own antenna check, not the command's.

Release and clean runs
----------------------

release-1.3 is ``signoff run signoff/rxbb_spare.toml -j 6 --release`` on
spare-3, after the record of signoff-s3 was committed in 1452490: SIGNOFF
PASS, 31 checks passed, the lock and the record (24 of 24 figures) included,
in 1,170 s. Its DRC left out the kit's extra rules, as the command does for
a release of over 10,000 cells; signoff-s3 ran 862 rules on the same GDS
(runs/excerpts/release-1.3_command.txt).

full-1.3b is ``make signoff`` on a clean clone of 1452490 with an empty
build folder and an empty HOME, at eight threads: every stage built again,
the command and the own checks beside each other, 1 h 51 min. SIGNOFF PASS
on rxbb-spare, 30 checks passed (the lock not applicable outside the
project's folder), every own check passing, and the final DEF and netlist
byte for byte those of spare-3 (frame power 37.922 mW, setup +0.323 ns,
hold +0.038 ns, 53.44%; runs/excerpts/full-1.3b_command.txt).

ci-13 is .ci/run on a clean clone of e98ea58 with an empty HOME and a bare
environment: passed in 590 s, release 1.3's flow through placement and
its early sign-off included (ci-12: 425 s without them).
