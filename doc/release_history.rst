##############################
Solofrana-RXBB Release History
##############################

Solofrana-RXBB is the 802.15.4z LRP receive baseband of a UWB secure-ranging
transceiver in IHP SG13G2. Release 1.0 is its first implementation, release
1.1 adds the frame marker as an ECO on release 1.0's routed database, and
release 1.2 recovers power in a new implementation on release 1.1's outline
and pins, and release 1.3 adds spare cells, a transition bar and the frame
window's power to release 1.2's function. The current release, 1.4, is
described in the README.

==============
1. Release 1.0
==============

.. figure:: ../runs/route.png

   Routed layout

The routed database above comes from run signoff-5, ``make signoff`` on a
clean checkout (the flow of commit 9e74b7f, "Run record: fifth full sign-off
run"), after the ECO stage and before fill, drawn by
flow/scripts/layout_image.py. SRAMs are grey and standard cells blue. The
profile banks' logic fills the two west channels between their SRAMs, and the
correlator forms the mass in the middle.

1.1 Targets and results
-----------------------

The table compares the specification's targets with the latest measured
figures. The RTL was frozen with the outline (the specification, section 7.1);
the one change since, the fine search of the timing loop, came from the
failing drift run (DR-19) and its review (DR-21 to DR-25).

============================================  ======================  ========================================  =======================
Target                                        Specification           Measured                                  Run, commit of the flow
============================================  ======================  ========================================  =======================
Cells (planned about 31,000, ceiling 62,000)  nearest 31,000 by lane  31,726 at first synthesis (32 lanes);     synth-l32, fd9eb3d;
                                              count                   34,971 synthesized with the fine search;  release-1 on signoff-5,
                                                                      43,622 instances routed, without fill     9e74b7f
Lane count                                    32 to 96                32                                        synth-l32, fd9eb3d
Search lane-cycles                            at most 139,264         131,072 (4,096 x 32)                      release-1 on signoff-5,
                                                                                                                9e74b7f
Search overhead                               at most 256 cycles      106 cycles                                release-1 on signoff-5,
                                                                                                                9e74b7f
Decision latency                              at most 5 cycles, same  4 cycles for every bit                    release-1 on signoff-5,
                                              for every bit                                                     9e74b7f
Outline                                       2:1 rectangle, 52%,     2,664 x 1,332 um die, 51.95% on the       release-1 on signoff-5,
                                              fixed at RTL freeze     final database                            9e74b7f
Setup at slow, func                           0                       met, +0.029 ns worst                      release-1 on signoff-5,
                                                                                                                9e74b7f
Recovery at slow                              0                       met                                       release-1 on signoff-5,
                                                                                                                9e74b7f
Hold at slow and fast                         0                       met, +0.047 ns worst                      release-1 on signoff-5,
                                                                                                                9e74b7f
Slew, capacitance and fanout                  Liberty limits          met at every pin                          release-1 on signoff-5,
                                                                                                                9e74b7f
Clock pin slew, port-register arrival         at most 150 ps; within  met                                       release-1 on signoff-5,
                                              300 ps of the mean                                                9e74b7f
clk_cfg against clk_core at crossings         within 0.15 ns          +0.012 ns slow, +0.047 ns fast;           signoff-5, 9e74b7f
                                                                      port-register spread 0.132 ns slow,
                                                                      0.041 ns fast (own check)
Scan shift through every chain                every chain             pass, 7,594 of 7,594 flops in nine        signoff-5, 9e74b7f
                                                                      chains (own check)
Four-state reset                              no control output       pass on RTL, synthesized and final        signoff-5, 9e74b7f
                                              unknown                 netlist (own check)
Static IR drop                                3% (36 mV) per rail     0.25% (3.1 mV)                            release-1 on signoff-5,
                                                                                                                9e74b7f
Power, sustained workload                     estimate                32.0 mW from the sustained workload's     release-1 on signoff-5,
                                                                      activity, an estimate because the SRAMs   9e74b7f
                                                                      have a typical view only
Layers                                        signals on Metal1 to    met (sign-off routing)                    release-1 on signoff-5,
                                              Metal5                                                            9e74b7f
LVS, equivalence, netlist against RTL         clean                   clean (SRAMs as the kit's black boxes)    release-1 on signoff-5,
                                                                                                                9e74b7f
DRC                                           clean, no waivers       clean, the kit's decks on the streamed    release-1 on signoff-5,
                                                                      GDS (density not checked by the command)  9e74b7f
Unlisted masters                              0 in every netlist,     0 in every stage and the GDS (own check)  signoff-5, 9e74b7f
                                              database and GDS
Bench on RTL and both netlists                every run passes        12 of 12 runs on the RTL, every run on    release-1 on signoff-5,
                                                                      both netlists                             9e74b7f
Coverage (lines, branches)                    at least 90%            99.07%, 98.33%                            release-1 on signoff-5,
                                                                                                                9e74b7f
Mutants (all, control)                        26 of 30, 14 of 20      27 of 30, 18 of 20                        release-1 on signoff-5,
                                                                                                                9e74b7f
============================================  ======================  ========================================  =======================

1.2 Status
----------

The design is signed off. Run signoff-5 ran make signoff on a clean checkout
whose build folder held signoff-4's stage databases up to the detailed route;
make's content stamps matched them, so it ran the ECO and every later stage to
the GDS and the views, the whole sign-off command in both modes at all three
corners, and the project's own checks ("Run record: fifth full sign-off run").
A build of the same flow from an empty build folder, run clean-5, gave every
stage database, the final netlist and the hand-off views byte for byte as
signoff-4 and signoff-5 had, and the same GDS but for its date stamps ("Run
record: fifth full sign-off run"). The command's verdict was SIGNOFF PASS: 28
checks pass, and the rest had nothing to judge, each with its reason. Every
own check passes, each with its self-test, and signoff/pending is empty. The
release run, release-1, judged the same database with the release bars and
ended with SIGNOFF PASS ("Run record: release 1.0"). Run signoff-6 built
release 1.0 again from an empty build folder for the ECO of release 1.1, with
the same figures, and again ended with SIGNOFF PASS, the lock and the record
included, with every own check passing ("Run record: frame marker ECO for
release 1.1"). Release 1.1, the frame marker ECO on that database, is signed
off too (runs signoff-e1 and release-1.1; see Release 1.1), and so is release
1.2, the power recovery (runs lp-4-signoff and release-1.2b; see Release 1.2).

What changed since signoff-2:

- The scan chains are traced through the stitch stage's hop buffers before the
  tree orders them again by clock arrival, and all 7,594 flops shift through
  the nine chains of the final netlist (signoff-3).
- The route and the ECO extract with the sign-off's capacitance scaling (1.12
  at slow, 0.88 at fast), and the ECO repairs on that extraction: it sizes
  cells for setup on a global route of the routed database, then repairs the
  design rules and hold, routes the block again and extracts the result in a
  session of its own ("Run record: ECO on the routed extraction"). Setup went
  from -1.298 ns (signoff-2) to -0.614 ns (signoff-3).
- The flow's repairs hold every net to 1.0 ns of transition, and the SRAMs'
  tie cells are shared by neighbouring pins to pay for it. Setup is met,
  recovery is at -0.108 ns, and the slew and capacitance misses on the nets
  into the channels are gone (signoff-4).
- The ECO sizes the reset trees' buffers on paths near their recovery check,
  buffers the SRAM pins that come near their slew or load limit and splits a
  clock buffer over the fanout limit, each on the routed extraction before any
  other change. Recovery, the last electrical pins and the clock fanout pass,
  and setup is met at +0.029 ns (signoff-5).

What is open:

- The worst setup path has 29 ps, from the profile accumulator's symbol cycle
  counter into a read address register of the bank 2 channel, whose gated
  clock arrives about 0.65 ns before the launch register's.
- The ECO routes the whole block again from a new global route, since its
  incremental route stopped on DRT-1010 (eco-1).
- DR-16: no frame marker in release 1.0. Release 1.1 adds it as an ECO (see
  Release 1.1), which raises the utilization above the 52% of the frozen
  outline.
- The group fine search misses the one-window tolerance in 2 of the 416 frames
  of the model's wider sweeps, where the pulse sits midway between two group
  centres or below the lowest group, and the drift run's frame with tied
  groups lands 35/32 of a window early and is checked against the model only
  (the specification, section 11.2).

1.3 Release and sign-off
------------------------

Release 1.0 is the commit named "Release 1.0". Its RTL, constraints and flow
are those of commit 9e74b7f, from which run signoff-5 built the database (see
Status); the later commits change only signoff/pending, documents, run records
and the generator of the integration notes' tables.

Signed off: ``signoff run signoff/rxbb.toml --release`` (release-1) passed
every check in both modes at the slow, typical and fast corners, the lock and
the record of runs/signoff.csv among them, and make signoff's own checks
passed in signoff-5: the cell-list audit at every stage and on the GDS, the
final layout, scan shift through all nine chains, the four-state reset, the
clock skew and insertion delay, and the hand-off views, each with its
self-test. The hand-off views are built under build/rxbb/views by
``make signoff`` or ``make views``, and the integration notes give what a chip
needs from them.

Listed here, though none of them is a sign-off miss:

- The frame marker (DR-16) is not built, so the timestamp and the payload grid
  count from the first path in the last acquired symbol.
- The fine search misses its one-window tolerance in 2 of the 416 frames of
  the model's wider sweeps (the specification, section 11.2).
- The worst setup path has 29 ps.
- The release run's DRC left out the kit's extra rules, as the command does
  for a release of over 10,000 cells; signoff-5 ran them on the same GDS.
  Neither run checks density.
- Power (32.0 mW) is an estimate on a typical-only SRAM model.

==============
2. Release 1.1
==============

Release 1.1 adds the frame marker (the specification, section 2.9), which
fixes DR-16: from the end of acquisition the block decides each preamble
symbol at the tracked bin, finds the start-of-frame delimiter programmed in
DELIMITER (register 0x3C), and places the timestamp and the first payload bit
on the symbol after it, whatever the detection try. With DELIMITER.length at
0, its reset value, the block behaves as release 1.0 at every port. The
end-of-frame word gains the flags delimiter timeout and payload missed. The
changes at the ports, registers and report words are listed in the integration
notes, section 12, and the interface specification gives the register, the
words and the cycles.

It is made as a functional ECO on release 1.0's routed database, and release
1.0 is still built by make exactly as before. The released RTL, bench,
constraints and design file stay locked. The RTL, model and bench changes are
patches in eco/ that ``make eco-sources`` applies to a copy under
build/eco_src. ``make eco-release`` runs the ECO from build/rxbb/final.odb
into build/rxbb_eco, one step and one saved database at a time:

1. patched synthesis;
2. the changed registers' fan-in cones brought into the database, dead gates
   swept;
3. placement of only the new cells, each started at its nets' pins and spread
   by the global placer, every released cell held;
4. scan stitching, and clock and reset leaves for the new flops;
5. design and setup repair on the placement estimate, with repair and
   legalization in rounds and the released cells held in place;
6. a check of the netlist against the patched synthesis, beside the route;
7. route;
8. the release's repair on the routed extraction (its ECO copy,
   flow/scripts/eco_routed.tcl);
9. fill, GDS and a picture of the placement after the ECO.

Its sign-off configuration, signoff/rxbb_eco.toml, includes the same locked
limits. Its frozen check starts at the released database and keeps the
outline, pins, pin order, ports and placement. The exceptions (swept, resized
and moved cells) are written by scripts/eco_frozen.py (``make eco-frozen``)
into signoff/rxbb_eco_frozen.toml. The patched copy's main bench holds ten
runs of release 1.0 and the frame marker's runs sfd and sfd_patterns
(eco/bench_runs.txt). Release 1.0's runs first_path_wrap and profile_range run
unchanged as extra runs, with sfd_edges and sfd_abort.

The table gives the figures of release 1.1 and the runs that measured them.

========================================  ================================================  ======================
Item                                      Release 1.1                                       Run
========================================  ================================================  ======================
Added cell area, synthesis of revision 4  22,426 um2 before scan (frame_marker 14,370)      eco-r6
ECO netlist                               5,494 cells added, 3,628 swept, 130 flops added,  eco-r8
                                          27 removed
Repair before the route                   setup -6.472 ns to 0.000 ns on the placement      eco-r8
                                          estimate, 961 cells added, 36 released cells
                                          resized
Netlist against the patched synthesis     0 misses over 7,697 registers                     eco-r8
Route and repair                          overflow 0, 0 DRC and 0 antenna violations;       eco-r8, signoff-e1
                                          3.51 m of wire (release 1.0 3.28 m)
Setup at slow, func                       +0.048 ns worst by the sign-off command (release  signoff-e1, eco-p6
                                          1.0 +0.029 ns); -0.178 ns with the kit's cell
                                          Liberty, which the flow reads
Hold                                      +0.080 ns worst (release 1.0 +0.047 ns)           signoff-e1
Power, sustained workload                 33.2 mW, an estimate as for release 1.0           signoff-e1
                                          (32.0 mW)
Utilization                               53.08% (goal 53.5%, release 1.0 51.95%)           signoff-e1, own layout
                                                                                            check on eco-r8
Frozen layout                             outline, pins, pin order, ports kept; 3,628       signoff-e1
                                          cells removed and 126 moved, each listed; 6,660
                                          cells added (goal 8,000)
Scan shift                                7,697 of 7,697 flops through nine chains (own     eco-r8
                                          check)
clk_cfg against clk_core at crossings     +0.040 ns slow, +0.067 ns fast (own check, limit  eco-r8
                                          0.15 ns)
Bench on the patched RTL                  all 16 runs pass: 12 of release 1.0 and sfd,      eco-func-2, signoff-e1
                                          sfd_edges, sfd_patterns, sfd_abort
Coverage (lines, branches)                99.2%, 98.4% by the main bench alone              eco-func-2, signoff-e1
Mutants (all, control)                    27 of 30, 18 of 20 by the main bench alone        eco-func-2, signoff-e1
Decision latency, search span, overhead   4 cycles, 4,096 cycles, 106 cycles, as released   signoff-e1
========================================  ================================================  ======================

.. figure:: ../runs/eco_cells.png

   Placement after the ECO

The picture shows the placement of run eco-r8 after the ECO, drawn by
flow/scripts/eco_image.py without fill: released cells pale, the 6,953 cells
that the ECO added or changed red, SRAMs grey.

Release 1.1 is the commit named "Release 1.1". Its flow is that of commit
385d7c1, from which run eco-r8 built the database, and its frozen exceptions
those of f4ba722; the later commits change only documents, run records, the
record of figures and the generator of the integration notes' tables.

Release 1.1 is signed off. Run eco-r8 built the ECO with ``make eco-release``
at eight threads from an empty ECO folder, on release 1.0's build of run
signoff-6. The sign-off command judged its database with
``signoff run signoff/rxbb_eco.toml --record`` (signoff-e1) and with the
release bars (release-1.1), and both ended with SIGNOFF PASS: 30 and 31 checks
passed, the lock, frozen layout and goals in both and the record in the
release run (excerpts signoff-e1_command.txt and release-1.1_command.txt). A
first release run, eco-rel0, had failed only its record, on the utilization
figure that no run had yet written. The own checks of make signoff passed on
the same database: the cell-list audit of every ECO step and the GDS, the
final layout, scan shift through all nine chains, the four-state reset on the
patched RTL and both netlists, clock skew with the clk_cfg match, and the
views. signoff/pending is empty ("Run record: frame marker ECO for release
1.1").

How it got there. The first routed ECO (eco-r3, eco-r4) had -10.45 ns of
setup: the frame marker's sum path was too deep for any repair, and the new
cells drove long unbuffered wires. Revision 4 of the RTL patch registers the
chip counts and the bin sum, and it adds the weighted product into the symbol
sum in carry-save form, with the same cycles. A new step repairs the new cells
on the placement estimate before the route, and the repair on the routed
extraction runs as the ECO's own copy of the release's script, with its
clk_cfg trim fixed. With the new cells legalized at their anchors (eco-r7),
they filled every free site of the north band (up to 90% of 100 um bins),
routes there detoured, and the routed extraction read 3.4 ns worse than the
placement estimate. The global placer now spreads them with every released
cell fixed: eco-r8 routed in 31 minutes with 0.4 m less wire, read -0.713 ns
before its repair on the routed extraction, and ended at +0.048 ns by the
sign-off command.

What is open for release 1.1:

- ``make signoff RELEASE=1.1`` ran in one go on a clean checkout with an empty
  build folder (run full-1.1, about five hours at eight threads): SIGNOFF PASS
  on rxbb-eco with 31 checks passed and the own checks passing. Its figures
  equal signoff-e1's (power 33.224 mW, setup +0.048 ns, hold +0.080 ns,
  utilization 53.08%), so this item is closed.
- The flow's timing of the final route reads -0.178 ns of setup on 13 slicer
  endpoints, where the sign-off command reads +0.048 ns. The whole difference
  is the cell Liberty: the flow reads the kit's, the command an earlier
  revision of the same cells, and either extraction gives the same two figures
  (probe eco-p6). No repair was made for the flow's figure.
- The ECO's repair stage routes the whole block again from a new global route,
  as release 1.0's does; an incremental route was tried only on a copy of the
  database, outside the flow (eco-p5), and not finished.
- DR-29: a frame whose delimiter ends before the full search, as on a later
  detection try, loses its payload (flagged payload missed); the needed
  preamble is documented. DR-34 and DR-35 are documented and have no run.
- The DRC of the release run leaves out the kit's extra rules for a block of
  over 10,000 cells, and density is not checked; signoff-e1 ran the extra
  rules on the same GDS.
- Power (33.2 mW) is an estimate on a typical-only SRAM model, as for release
  1.0.

==============
3. Release 1.2
==============

Release 1.2 recovers power on release 1.1's function with clock gates on the
register groups that load in few workload cycles: 14 new sg13g2_slgcp_1 gates
(lp/rtl.patch, applied by make to a copy under build/lp_src), each open while
scan_en is high, whose enables, groups and reasons are given in the
specification, section 6.1. It is a new implementation by the release flow in
build/rxbb_lp on release 1.1's outline, floorplan and pins, and a drop-in
replacement for release 1.1: the ports, pins, registers, port cycles and
decision latency are unchanged (integration notes, section 13). Releases 1.0
and 1.1 are still built by make exactly as released.

Release 1.2 takes its own copies of four stages and one stage of its own,
chosen in flow/lp.mk.

1. The floorplan places and fixes every signal pin where release 1.1 has it,
   from the frozen check's start DEF (flow/scripts/floorplan_lp.tcl).
2. Placement runs without the pin placer, which crashes with every pin fixed
   (flow/scripts/place_lp.tcl).
3. The clock tree stage adds, after release 1.0's trees, a buffer beside each
   group of flops farther than 150 um from its leaf, and delay chains ahead of
   the earliest port registers (flow/scripts/cts_lp.tcl,
   flow/rxbb_lp/clock.tcl).
4. The routed repair also gives every port register more than 0.35 ns after
   its clock's mean a buffer of its own from higher in its tree, and runs the
   setup repair through the flow's repair_setup, which takes out the chained
   rebuffers that the bare repair strung onto release 1.1's worst path
   (flow/scripts/eco_lp.tcl).
5. A sizing stage after the routed repair (8_size) reads the repair's
   extraction with the kit's cell Liberty and sizes up, one step at a time,
   cells on every path with less than the repairs' setup margin (0.05 ns),
   where the endpoint gains, the worst setup slack gets no worse and the
   worst hold slack stays at or above zero (or at its value before, where
   that was negative); it
   legalizes only the sized cells and routes their nets again in an
   incremental global route (flow/scripts/size_lp.tcl). A session of its own
   extracts and reports the result (flow/scripts/size_report_lp.tcl), and the
   fill stage fills it (flow/scripts/fill_lp.tcl). In run lp-4 it sized three
   buf_1, two nor2_1 and one nand2_1 and routed 15 nets again, in about 3
   minutes.

Signed off: ``signoff run signoff/rxbb_lp.toml --record`` on run lp-4
(lp-4-signoff) ended with SIGNOFF PASS, 30 checks passed, and the release run
release-1.2b (``signoff run signoff/rxbb_lp.toml --release``, the release
bars, the lock and the record included) ended with SIGNOFF PASS, 31 checks
passed. Every own check passed on the same database. ``make signoff`` then ran
in one go on a clean clone of commit 0151574 with an empty build folder (run
full-1.2b, 1 h 36 min at eight threads): SIGNOFF PASS on rxbb-lp with 30
checks passed (the lock not applicable outside the project's folder), every
own check passing, and a final netlist and DEF byte for byte those of lp-4.
Run lp-3, the same implementation before the sizing stage, had been signed off
in the same way (lp-3-signoff, release-1.2, full-1.2). The records are "Run
record: release 1.2, first implementation (lp-1)", "Run record: release 1.2,
pins, clock leaves and port skew" (lp-2, lp-3) and "Run record: release 1.2,
sizing on the routed extraction" (lp-4).

The table compares release 1.2 with release 1.1.

==========================================================  =========================  =============================  ========================
Item                                                        Release 1.1                Release 1.2                    Runs
==========================================================  =========================  =============================  ========================
Power, sustained workload at typ                            33.22 mW                   21.21 mW (goal at most         full-1.1, lp-4-signoff
                                                                                       26.5 mW)
Flops, clock buffers, gates, logic, SRAMs                   16.05, 12.18, 0.08, 2.38,  8.49, 7.86, 0.11, 2.23,        full-1.1, lp-3-signoff
                                                            2.52 mW                    2.52 mW                        (lp-4-signoff: the same
                                                                                                                      sequential, clock and
                                                                                                                      logic figures)
Flops behind a gate                                         5,403 of 7,697 (38 gates)  7,286 of 7,698 (52 gates)      final databases of
                                                                                                                      rebuild-1.1 and lp-3
Clock buffers                                               1,840 buf_8                2,064 buf_8                    the same
clk_core mean insertion delay, slow / typ / fast            2.905 / 1.826 / 1.236 ns   2.736 / 1.728 / 1.165 ns       signoff-e1, lp-4-signoff
clk_cfg mean insertion delay, slow / typ / fast             3.076 / 1.932 / 1.323 ns   2.861 / 1.801 / 1.233 ns       signoff-e1, lp-4-signoff
Port register spread, own check at slow                     within 0.350 ns            0.207 ns (clk_core), 0.202 ns  lp-4
                                                                                       (clk_cfg)
Setup, sign-off command's cell Liberty                      +0.048 ns                  +0.238 ns (lp-3: +0.191 ns)    signoff-e1, lp-4-signoff
Setup, kit's cell Liberty (flow)                            -0.178 ns                  +0.033 ns (lp-3 before the     eco-p6, lp-4
                                                                                       sizing stage: -0.026 ns)
Hold, sign-off command / kit's Liberty                      +0.080 ns / met            +0.043 ns / +0.032 ns          signoff-e1,
                                                                                                                      lp-4-signoff, lp-4
Cell area, utilization                                      986,201 um2, 53.08%        978,127 um2, 52.85% (goal      signoff-e1, lp-4-signoff
                                                                                       53.5%)
Decision latency, search span, overhead                     4, 4,096, 106 cycles       4, 4,096, 106 cycles           signoff-e1, lp-4-signoff
Bench check items, coverage and mutants (main bench alone)  16 of 16, 99.2/98.4%,      16 of 16, 99.2/98.3%, 28/30    signoff-e1, lp-4-signoff
                                                            27/30 and 18/20            and 18/20
==========================================================  =========================  =============================  ========================

The per-unit power of both releases and the clock tree by level are in the
specification, section 6.3, written by checks/power_table.py from the power
check alone on each database (runs power-e1 and power-lp3). ``make lp-views``
and ``make lp-check-views`` write and read back release 1.2's hand-off views,
and ``make lp-integration-tables RUN=name`` refills section 13 of the
integration notes.

What is open for release 1.2:

- The flow's timing of the final route with the kit's cell Liberty now meets
  setup (+0.033 ns at slow) and hold (+0.032 ns at fast) in run lp-4, by the
  sizing stage; lp-3 had missed setup by 0.026 ns on one endpoint. This item
  is closed.
- Weak buffers stay where the paths have slack: the placement stage's design
  repair buffers high fanout with buf_1 on its placement estimate, and in
  lp-4's final route 1,022 of the 6,362 buf_1 have an output slew over 0.4 ns
  at slow (the worst 1.5 ns into 238 fF, fanout19649, on a path with 2.6 ns of
  slack, probe lp-4-buffers), within the sign-off's transition limits. The
  sizing stage sizes those on paths below its margin (three in lp-4); the
  placement repair itself was not changed, since that would be a new
  implementation of release 1.2.
- The four surviving mutants of the command's draw (25 and 30 in the timing
  loop, 101 in the first path, 105 in the receive sequencer) are the same as
  release 1.1's and stay survivors in its count. ``make lp-formal`` proves
  each one equivalent to the design from reset for every input sequence, by
  k-induction at depth 4 on a miter of the module and its mutated copy, with
  the neighbour block that drives its inputs for 25 and 105, and shows the
  same miter failing on a mutant that does change an output (run formal-1, all
  four proved). The proofs model each clock gate as an enable and leave scan
  mode and the reset bypass out.
- DR-55 asked for a check per gated group that a closed gate never drops a
  load. The bench run end_words covers the word gate at the ports, and
  ``make lp-equivalence`` (run equiv-1, 39 s) proves each of the eleven
  modules that the power patch changes equal to release 1.1's from reset, in
  every output and every register common to both, by k-induction, and shows
  each miter failing on a dropped load or enable term. The proofs hold in
  functional mode only, model each gate as an enable, leave the SRAMs' read
  data free, and for the responder, report stream, receive sequencer and
  profile bank adder rest on an input relation that the top's wiring and the
  driving module's miter prove.
- DR-51 (the marker gate is open most cycles with the delimiter search on) and
  DR-52 (the power run has no frame window, so about half its cycles are idle,
  as for release 1.1) stay open as documented.
- The command adds each flop's unconditional clock-pin power table to its
  state-dependent ones. If the cell library means it as a default only, the
  clock-pin power of both releases is overstated (by about 7.4 mW in release
  1.1 and 3.3 mW in release 1.2), which the goal's 20% does not depend on.
- The sign-off command's power check needs routed nets (run lp-place-power),
  so the project's own estimate stands in before the route:
  ``make lp-placed-power`` simulates the workload on the clock tree database's
  netlist and reads it with placement-estimated parasitics (21.39 mW on 7_cts,
  run est-power-1, against 21.21 mW routed). It was made after release 1.2's
  route, so the first figure that guided the release was lp-1's after its
  route.
- The release run's DRC leaves out the kit's extra rules for a block of over
  10,000 cells, and density is not checked by either run; lp-4-signoff ran the
  extra rules on the same GDS.

==============
4. Release 1.3
==============

.. figure:: ../runs/spare_route.png

   Release 1.3 routed, without fill; spare cells in red

The picture is release 1.3's final database from run spare-3 (the flow of
commit c9fd3fe), drawn without fill by flow/scripts/spare_image.py (``make
spare-image``): SRAMs grey, standard cells blue, the 43 spare clusters red.

Release 1.3 is release 1.2's function exactly (no RTL change: the same
patched copy under build/lp_src), built again by the
release flow in build/rxbb_spare on release 1.2's outline, floorplan and
pins, and a drop-in replacement for it (integration notes, section 14). It
adds three things:

- 903 spare cells in 43 clusters of 21, each cluster with six tie cells of
  its own, placed denser where the logic is, fixed and dont_touch from
  placement on, so that a later fix can be made in the metal layers alone
  (specification, section 7.6; design review DR-56 to DR-64).
- A signal transition bar of 1.0 ns in the sign-off (spare/rxbb_max_transition.sdc
  in both modes, ``timing.max_slew_ns = 1.0``), met by construction: the weak
  buf_1 that release 1.2's placement repair left are sized where they are
  made, and the routed sizing stage buffers every net over 0.9 ns on the
  extraction.
- Power in the frame window: the sign-off's power check averages the
  workload run from the bench's workload_start_ns to workload_end_ns, the
  power that the chip sees while the block receives (specification,
  section 6.4).

Release 1.3 takes release 1.2's stages and copies of three more, chosen in
flow/spare.mk (release 1.2's and the earlier releases' stages and stamps are
unchanged):

1. Placement (flow/scripts/place_spare.tcl) creates the clusters of the
   generated plan (flow/rxbb_spare/spare_plan.tcl, from scripts/spare_plan.py
   and ``make spare-plan``) after global placement, ahead of repair and
   legalization (flow/scripts/spares.tcl), and after the design repairs
   sizes each buf_1 over 0.3 ns on the placement estimate up to buf_2 or
   buf_4 (flow/scripts/transitions.tcl).
2. The clock stage (flow/scripts/cts_spare.tcl, flow/rxbb_spare/clock.tcl)
   leaves the spares out of the channel mouths' clock buffering, sizes the
   stitching's weak buffers the same way, and keeps power recovery from
   sizing any buffer down to buf_1.
3. The sizing stage (flow/scripts/size_spare.tcl) adds to release 1.2's
   setup sizing: each buf_1 over 0.4 ns on the routed extraction at slow is
   sized up unless that takes the worst setup or hold slack below zero, or
   below its value before where that was already negative; each signal net over
   0.9 ns there gets a buf_4 at its driver; and a weak buffer's new size
   whose rerouted net breaks an antenna rule is taken back.

Signed off: ``signoff run signoff/rxbb_spare.toml --record`` on run spare-3
(signoff-s3) ended with SIGNOFF PASS, 30 checks passed, DRC with 862 of
the kit's KLayout rules among them, and every own check passed on the same
database. The release run release-1.3 (``signoff run signoff/rxbb_spare.toml --release`` on the same database, after the record of signoff-s3 was committed in 1452490) ended with SIGNOFF PASS, 31 checks passed, the lock and the record included; its DRC left out the kit's extra rules, as the command does above 10,000 cells. ``make signoff`` then ran in one go on a clean clone of commit 1452490 with an empty build folder and an empty HOME (run full-1.3b, 1 h 51 min at eight threads): SIGNOFF PASS on rxbb-spare with 30 checks passed (the lock not applicable outside the project's folder), every own check passing, and a final netlist and DEF byte for byte those of spare-3. The records are "Run record: release 1.3, spare
cells, transition bar, frame power" and the run table.

The first clean build of this flow (run full-1.3, on commit 9f69754) ended
SIGNOFF FAIL on three checks: one antenna violation that the sizing stage's
rerouting of a weak buffer's net left (ratio 238.55 against 200), 49 pins
over the new 1.0 ns bar (the worst 1.599 ns behind a mux4_1 driving a long
wire), and the record, which had no row yet. The sizing stage's two
additions above come from it; the other 27 checks, the goals and every own
check passed on it.

The table gives every target of the specification (sections 10 and 7.6)
with release 1.3's measured figure and its run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
     - Run
   * - clk_core, func
     - 8.333 ns; setup at slow, hold at slow and fast
     - setup +0.323 ns, hold +0.038 ns (the sign-off's cell Liberty); setup +0.103 ns at slow, hold +0.008 ns at fast with the kit's (flow)
     - signoff-s3, spare-3
   * - clk_cfg, func; both clocks, shift
     - 16.667 ns (16.666 ns); 40 ns
     - met in both modes at every corner (39 of 39 slack items)
     - signoff-s3
   * - Uncertainty, derates, reset ports, port budgets, clock and other ports
     - the specification's section 10
     - applied by the locked constraints; met
     - signoff-s3
   * - Outline
     - 2:1, 2,664 x 1,332 um die from RTL freeze
     - 2,664.00 x 1,332.00 um, ratio 2.0000; outline, pins, pin order and ports of release 1.2 kept
     - spare-3 (own floorplan check), signoff-s3 (frozen)
   * - Clock trees
     - section 5.1
     - clock pins and port registers met; clk_cfg against clk_core at the crossings +0.010 ns slow, +0.060 ns fast (limit 0.15); port registers spread 0.295 ns (clk_core), 0.202 ns (clk_cfg) at slow
     - signoff-s3 (clocks), spare-3 (own skew check)
   * - Cells
     - at most 62,000, reported against 31,000
     - 36,409 synthesized; 46,803 instances without fill
     - signoff-s3, spare-3
   * - Layers
     - signals Metal1 to Metal5, supply up to TopMetal1
     - met
     - signoff-s3 (routing), spare-3
   * - Static IR drop
     - 3% (36 mV) on each rail at typ
     - VDD 1.70 mV (0.14%), VSS 0.56 mV
     - signoff-s3
   * - Decision latency
     - at most 5 cycles; 4 as released
     - 4 cycles for every bit
     - signoff-s3
   * - Search lane-cycles, span
     - at most 139,264; 4,096 cycles as released
     - 131,072 (4,096 x 32)
     - signoff-s3
   * - Search overhead
     - at most 256; 106 as released
     - 106 cycles
     - signoff-s3
   * - Cell list
     - no unlisted master in any netlist or the GDS
     - 0 unlisted at every stage and in the GDS, spares included
     - spare-3 (make spare-audit)
   * - DRC and LVS
     - clean, without waivers
     - clean (862 rules), LVS matched
     - signoff-s3
   * - Frozen layout
     - outline, pins, pin order and ports of release 1.2
     - kept
     - signoff-s3
   * - Signal transition
     - at most 1.0 ns on every net, both modes
     - met; worst 0.916 ns at slow on the flow's extraction; 3 of 3,111 buf_1 over 0.4 ns (release 1.2: 1.498 ns, 1,022 of 6,362)
     - signoff-s3, spare-3 (make transition-report)
   * - Power in the frame
     - at most 39.31 mW (release 1.2's 37.80 mW and 4%)
     - 37.92 mW; over the whole run 21.31 mW (release 1.2: 21.21 mW)
     - signoff-s3, whole-1.3
   * - Utilization
     - at most 53.5%, spares included
     - 53.44%
     - signoff-s3, spare-3
   * - Spare cells
     - the clusters of section 7.6, in place, tied, in no chain and on no clock
     - 903 spares and 258 tie cells in 43 clusters, all as placed in the final database and the GDS; reach 219 to 237 um by kind
     - spare-3 (make spare-report)
   * - Bench, coverage, mutants
     - as released
     - 16 of 16 bench items, coverage 99.2% lines and 98.3% branches, mutants 28 of 30 and 18 of 20
     - signoff-s3

The before-and-after tables against release 1.2 (power by part in the frame
and over the whole run, spares by kind, weak buffers and worst transition,
insertion delay, cell area, utilization, setup and hold by each cell
library) are in "Run record: release 1.3, spare cells, transition bar,
frame power".

``make spare-report`` writes the spare-cell report (checks/spare_report.py:
spares by kind and cluster, each tie, the reach of each kind, and every
spare of the plan in the placement database, the final database and the GDS
unchanged), and ``make spare-report-selftest`` shows it failing on a moved,
resized and removed spare, a spare input on a logic net, a tie net with a
logic load, a GDS with a spare moved and one removed, and a missing GDS.
``make spare-reach-trial`` and ``make spare-reach-signoff`` run the metal-only
reach trial on a copy of the final database (never released).
``make spare-views`` and ``make spare-check-views`` write and read back the
hand-off views, and ``make spare-integration-tables RUN=name`` refills
section 14 of the integration notes.

What is open for release 1.3:

- Three buf_1 are still slower than 0.4 ns at slow on the final
  extraction, after the sizing stage's reroute, and the worst signal
  transition is 0.916 ns, over the stage's 0.9 ns target and under the
  1.0 ns bar: the transition check of the stage reads the extraction
  before its own reroute, and nothing checks the target again after it.
- The sizing stage's transition buffers are inserted without a setup or
  hold guard (the final timing is read after them: setup +0.103 ns and
  hold +0.008 ns at fast with the kit's Liberty); hold at fast is 0.024 ns
  less than release 1.2's.
- An antenna violation left on a rerouted net is mended only where it lies
  on a weak buffer that the stage sized (its size is taken back). One on a
  transition buffer's or a setup size's net would stay, and the stage
  reports it without stopping; the sign-off's antenna check then fails.
- Utilization is 53.44% against 53.5%: 0.06 points, about 2,000 um2, are
  left. A metal-only change adds no cell; a change in the base layers has
  little room.
- clk_core's port registers spread 0.295 ns at slow by the own check
  (release 1.2: 0.207 ns), within the 0.35 ns limit.
- The reach trial is a trial on a copy: the metal-only change flow itself
  (a make stage that takes a netlist change onto the spares) is the next
  job. The trial (run reach-1) passed the command's frozen (base
  layers kept), equivalence, DRC and LVS checks (reach-1-sig); the
  command's antenna, timing and other checks were not run on it, and no
  antenna diode may be added by a metal-only change.
- DR-59: cluster c09 lies in a window at the 99th percentile of routing
  occupancy on release 1.2's route; the reach trial's north-west net went
  through c09 and routed clean, which shows one free route there, not
  that every fix will find one.
- As for release 1.2: the four surviving mutants (25, 30, 101, 105) stay
  survivors in the command's count and are proved equivalent by ``make
  lp-formal``; the equivalence proofs of the power patch hold in
  functional mode only; DR-51 stays open; the command may count each
  flop's unconditional clock-pin power table twice; the release run's DRC
  leaves out the kit's extra rules and neither run checks density.
- DR-52 is closed: the frame-window figures of releases 1.1 and 1.2 are in
  the specification, section 6.4 (runs frame-1.1 and frame-1.2).
