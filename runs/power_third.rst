==========================================================
Run record: release 1.2, sizing on the routed extraction
==========================================================

Run lp-3 left the flow's own timing of the final route, with the kit's cell
Liberty, at -0.026 ns of setup on one endpoint, and the sign-off command
at +0.191 ns with its own cell Liberty. Release 1.2 now has a stage of its
own after the routed repair, 8_size (flow/scripts/size_lp.tcl), that
mends such misses on the routed database, and run lp-4 (make lp-release at
eight threads, commit 0151574) rebuilt from the ECO stage on: the stages up
to 8_eco kept lp-3's content stamps and were not run again.

The sizing stage
----------------

The stage reads the ECO stage's database and the extraction that the ECO's
report session wrote for each corner (slow and fast, capacitance scaled as
the sign-off scales it), with the kit's cell Liberty and the functional
SDC. While any endpoint has less than the repairs' setup margin (0.05 ns),
it takes the worst, follows its worst path back from the endpoint through
the input of least slack at each cell, and tries the next larger approved
size of each cell on the way (no register, clock gate, hold delay cell or
clock net). The step that gains the endpoint the most is kept if the
block's worst setup and hold slack get no worse; an endpoint with no such
step is listed and left. The nets keep their extracted parasitics while
cells are tried, since sizing changes no wire.

The sizes are then made inside an incremental global route. Every other
cell is locked through legalization, so only the sized cells can move; the
nets of each sized or moved cell lose their wires, the global route is
ended and the detailed router routes them again, with the same antenna
rounds as the route stage. A session of its own then extracts the result
and reports it (flow/scripts/size_report_lp.tcl), as the ECO's report
session does, and the fill stage reads the sized database
(flow/scripts/fill_lp.tcl). Releases 1.0 and 1.1 keep their stages: the
fill stage's script and input default to fill.tcl and 8_eco.

A first try of the stage read lp-3's ECO database in a trial folder (run
size-1). Its path walk first took the points of each path from
find_timing_paths, and the session crashed in PathExpanded::expand once a
cell had been replaced; the walk now goes from the endpoint back by pin
slack. size-1 then gave the same six sizes and the same extracted timing
as lp-4.

Run lp-4
--------

The stage summary of lp-4 (runs/excerpts/lp-4_size_summary.txt):

::

    size extraction    slow setup WNS -0.026 TNS -0.026 hold WNS 0.000   fast hold WNS 0.000
    size 6 cells sized, 0 endpoints left below 0.050 ns
      u_timing_loop/place13827   sg13g2_buf_1   -> sg13g2_buf_2
      u_timing_loop/fanout17409  sg13g2_buf_1   -> sg13g2_buf_2
      u_slicer/_4049_            sg13g2_nor2_1  -> sg13g2_nor2_2
      u_slicer/_2882_            sg13g2_nand2_1 -> sg13g2_nand2_2
      u_timing_loop/_6173_       sg13g2_nor2_1  -> sg13g2_nor2_2
      place16734                 sg13g2_buf_1   -> sg13g2_buf_2
    size 4 cells moved in legalization, 15 nets routed again
    size DRC violations 0  antenna violations 0
    size extracted     slow setup WNS 0.000 TNS 0.000 hold WNS 0.000   fast hold WNS 0.000
    size worst slack   slow setup +0.033 hold +0.113  fast setup +2.820 hold +0.032
    size delay cells 554  instances 45689  utilization 52.85%  unmatched constraints 0

The stage took 199 s, the fill 9 s. On the sizing estimate no endpoint was
left below 0.05 ns; the route of the 15 nets and the new extraction leave
the worst at +0.033 ns, on a path parallel to lp-3's worst one, from
u_timing_loop/upper_lane_q[1] through fanout17408 (buf_1) and place13831
(buf_1) to u_timing_loop/positive_limit_q
(runs/excerpts/lp-4_kit_liberty_worst_setup.txt). The route stage of lp-4 is
lp-3's, whose layout is drawn in "Run record: release 1.2, pins, clock
leaves and port skew" (runs/lp_route.png); the sizing stage moved four
cells and rerouted 15 nets, which that picture does not resolve.

Sign-off and own checks
-----------------------

Run lp-4-signoff (``make signoff-1.2-command RECORD=--record``, that is
``signoff run signoff/rxbb_lp.toml -j 8 --record``) ended with SIGNOFF PASS,
30 checks passed, in about 32 minutes, the DRC with the kit's extra rules in
1,909 s (runs/excerpts/lp-4-signoff_command.txt). ``make signoff-1.2-own``
on lp-4 passed every own check: the cell-list audit of every stage, the new
8_size included, and the GDS; the scan shift through all nine chains
(7,698 flops); the four-state reset on the patched RTL and both netlists;
the skew check on the 8_size extraction at slow and fast; the floorplan and
final layout checks; and the reading of every view, written again from
lp-4's database (runs/excerpts/lp-4_own_checks.txt).

=============================  ===============  ===============
Figure                         lp-3             lp-4
                               (lp-3-signoff)   (lp-4-signoff)
=============================  ===============  ===============
Power (mW)                     21.209           21.210
Setup, command (ns)            +0.191           +0.238
Hold, command (ns)             +0.043           +0.043
Setup, kit's Liberty (ns)      -0.026           +0.033
Hold, kit's Liberty (ns)       met              +0.032
Cell area (um2)                978,110          978,127
Utilization (%)                52.85            52.85
Wire (m)                       3.399            3.399
Port register spread, slow     0.207 / 0.202    0.207 / 0.202
  (clk_core / clk_cfg, ns)
Verdict                        SIGNOFF PASS     SIGNOFF PASS
=============================  ===============  ===============

`make lp-integration-tables RUN=lp-4-signoff` wrote the tables of the
integration notes, section 13, from this run and lp-4's views.

Weak buffers that stay
----------------------

The worst path of release 1.1 (signoff-e1) had a buf_1 fanout buffer driving
84 fF at 0.53 ns of slew. Such buffers come from the design repair of the
placement stage, which buffers high fanout with the smallest buffer that
meets its slew target on the placement estimate. A probe outside the flow
(run lp-4-buffers, OpenROAD on lp-4's 8_size database and its slow
extraction) counted 6,362 buf_1, of which 1,022 have an output slew over
0.4 ns and 1,290 a load over 60 fF; the worst, fanout19649, drives 238 fF
at 1.5 ns on a path with 2.6 ns of slack. All are within the sign-off's
transition and load limits (its electrical check passed). The sizing stage
sizes those on paths below its margin; the placement repair is left as it
is, since changing it would make a new implementation of release 1.2.

Release and clean runs
----------------------

Run release-1.2b (``signoff run signoff/rxbb_lp.toml -j 8 --release`` on
lp-4, after the record of lp-4-signoff was committed in efb8d1a) ended with
SIGNOFF PASS, 31 checks passed, the lock and the record included, in about
17 minutes. Its DRC left out the kit's extra rules, as the command does for
a release of over 10,000 cells; lp-4-signoff ran them on the same GDS
(runs/excerpts/release-1.2b_command.txt).

Run full-1.2b, ``make signoff`` (release 1.2 by default) on a clean clone of
0151574 with an empty build folder and HOME, built every stage of release
1.2 again and ran the command and the own checks in 1 h 36 min at eight
threads. It ended with SIGNOFF PASS (30 checks, the lock not applicable
outside the project's folder) and every own check passing, and its sizing
stage made the same six sizes; its final netlist and DEF equal lp-4's byte
for byte (runs/excerpts/full-1.2b_make_signoff.txt). Run ci-11, .ci/run on
a clean clone of 5efa229 with an empty HOME, passed in 542 seconds. Run ci-12,
the same on 4aeed3c with the equivalence proofs and the power estimate in
the make files, passed in 425 seconds.

Equivalence to release 1.1
--------------------------

Run equiv-1 (``make lp-equivalence``, sby with four processes) proved each
of the eleven modules that the power patch changes equal to release 1.1's
module from reset, in every output and every register that both hold, by
k-induction at depth 8 with each clock gate modelled as an enable on the
free clock (lp/formal/equivalence.py, flow/lp_equiv.mk). The frame marker
holds one register of its own (search_on_q), which needs no match. Each
module's check task drops one load or enable term in the revised copy and
fails, at a depth of 0 to 5 cycles. The whole target took 39 s.

The responder, the report stream, the receive sequencer and the profile
bank adder are proved under an input relation that holds in the block and
fails without it (for example, last_bit is high only with last_decision
for the responder). Each relation is asserted in the miter of the driving
module or in that of the top, whose wiring proof also shows every new
scan_en pin at 0. The proofs hold in functional mode only, leave the SRAMs'
read data free and do not cover the gate checks that the RTL carries for
simulation.

Power before the route
----------------------

The sign-off command's power check needs routed nets, so a project estimate
stands in before the route (checks/placed_power.py, ``make lp-placed-power``,
STAGE=7_cts by default). It simulates the locked workload run in full
(530 us) on the stage's own netlist in Verilator with the kit's cell
functions, and reads the activity with the kit's typical Liberty and
placement-estimated parasitics in OpenROAD. It fails when fewer than 95% of
the pins get their activity from the file or from a free-running clock, when
the workload does not finish, or on an unread report, and its self-test
(``make lp-placed-power-selftest``) sees it reject a truncated activity file
and one without the flops.

Run est-power-1 on the clock tree database of lp-3 and lp-4 (7_cts, the
two share it) read 21.39 mW, against 21.21 mW after the route
(lp-4-signoff), with 98.97% of the pins annotated and all 52 gated clocks
below their input clock (runs/excerpts/est-power-1.txt). The simulation
took 42 minutes at one thread, the power step 19 s.

=============  ===============  ===============
Part           7_cts estimate   Routed (mW)
               (mW)             lp-4-signoff
=============  ===============  ===============
Flops          8.41             8.49
Clock buffers  8.18             7.86
Clock gates    0.11             0.11
Logic          2.17             2.23
SRAMs          2.52             2.52
Total          21.39            21.21
=============  ===============  ===============

Verilator's activity file holds one transition on clk_core and its ungated
tree, against 127,197 driven, while clk_cfg, the gated clocks and the data
are right. The estimate therefore leaves the 1,108 pins of the free-running
trees out of the file and checks that the timer gives each the clock's own
activity. The kit's cell models leave their delayed inputs undriven, which
stops every flop in Verilator, so the estimate writes a copy that drives
them from the pins. On the placement database (5_place) there is no tree
and the clocks are ideal, so the clock distribution is left out: the same
script read 13.28 mW there in a scratch folder (run est-power-0), a
figure that is not comparable for clock power.
