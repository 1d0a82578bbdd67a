========================================
Run record: ECO on the routed extraction
========================================

The ECO stage of signoff-2 repaired setup to +0.054 ns and then routed the
block again, which brought -0.687 ns back. Its log shows why: the repair had
no parasitics source, so it read wire-load models (EST-0027) and judged every
net as if it had no wire. The flow's extraction also read the worst path
0.63 ns better than the sign-off, which scales the kit's nominal
capacitance by 1.12 at the slow corner and by 0.88 at the fast one.

The runs below repaired the routed database of signoff-2 (its 8_route.odb)
with the ECO script as it changed, at six threads, in a build folder of
their own. Figures are the flow's, at the slow corner in func mode.

Changes
-------

* The route and the ECO extract with the kit's rules and scale each corner's
  capacitance as the sign-off does, one SPEF per corner.
* The ECO's repairs read that extraction, and estimate the nets that they
  change.

Results
-------

The scaled extraction read the routed database at -1.259 ns, against
-1.298 ns at sign-off, where the nominal one had read -0.668 ns. Each probe
then met one obstacle of the resizer with a routed database, as listed
below.

=======  ====================================================  =============================================
Run      Repair source                                         Result
=======  ====================================================  =============================================
eco-2    global route made with the wires in place             stopped on RSZ-0074, routes found to 1 of 6
                                                               pins of a net
eco-3    global route after the wires were taken up            slack read 0: taking up the wires dropped the
                                                               extraction, stopped by hand
eco-4    as eco-3, extraction read again                       stopped on ODB-1200 in the design repair, on a
                                                               buffer it had just inserted
eco-5    placement for design and hold repair, global route    signal 11 in GlobalRouter::addDirtyNet, on a
         for setup sizing after them                           net made after the global route
eco-6    setup sizing first on the global route, then design,  ran to the end
         hold and setup repair on placement estimates
eco-7    as eco-6, with a second global route and sizing       stopped on GRT-0116, congestion, in the
         after the design and hold repair                      second global route
=======  ====================================================  =============================================

The steps of eco-6 were::

    eco  routed        slow setup WNS -1.259 TNS -44.074  fast hold WNS -0.052
    eco  clk_cfg against clk_core, slow +0.294 ns, fast +0.158 ns, 25 delay buffers, trim 3
    eco  sized         slow setup WNS -0.659 TNS -7.961
    eco  design, hold  slow setup WNS -0.849 TNS -19.037
    eco  repaired      slow setup WNS -0.199 TNS -1.900
    eco  252 cells added or resized, 505 nets changed
    eco  DRC violations 0  antenna violations 0  delay cells 335  utilization 51.96%

The routed result of eco-6 was extracted twice. In the ECO's own session,
after the first extraction and its scaling, it read -1.493 ns (TNS -144.6),
with the worst endpoints on recovery checks of the bank 2 channel registers
(excerpt eco-6_worst_recovery.txt). In a session of its own, as the ECO's
report now runs, it read::

    eco  extracted     slow setup WNS -0.448 TNS -7.959 hold WNS 0.000
    eco  clk_cfg against clk_core, slow -0.032 ns, fast +0.008 ns

The second extraction in one session is wrong by about 1 ns on the long
nets, and signoff-3 confirmed it: its ECO read -2.163 ns in its own session,
-0.830 ns alone, and the sign-off -0.614 ns. Sizing on the global route took
0.6 ns off the worst path by upsizing the buffers on the nets into the
channels, and the whole ECO took the block from -1.259 to -0.448 ns.

Findings
--------

* Repair on the routed extraction works as sizing with the global route of
  the same database as the source, before any other change. Design and hold
  repair then run on placement estimates.
* The ECO's routed result must be extracted in a session of its own.
* The worst paths left run through buf_1 and buf_2 cells that drive about
  200 fF each round the stacks, which the Liberty's transition limit allows
  ("Run record: repair transition limit and shared SRAM ties").

Repairs at their cause (eco-8)
------------------------------

signoff-4 left three classes that the ECO's repairs, which estimate the nets
they change from placement, did not see: recovery into the bank 1 channel
through buf_2 and buf_4 cells driving 200 to 260 fF round the north-west
stack, an SRAM input at 0.800 ns against its 0.595 ns limit and an SRAM
output at 67.1 fF against 64 fF on nets that route round the SRAM's edge,
and a mouth clock root that the tree stage gave 16 loads. eco-8 is a probe
of three new steps, run by script at four threads on signoff-4's routed
database (its 8_route.odb and the routed extraction that its ECO had
written), without routing. Figures are the flow's, at the slow corner.

* Reset trees. The two synchronizers' outputs reach 1,352 buffers through
  buffers and the scan bypass multiplexers. A first version sized every one
  whose output slew was over 0.3 ns, 887 of them, which took the worst
  recovery path from -0.64 ns to +2.50 ns but costs more area than the 52%
  ceiling leaves. Sizing only the buffers on paths within a margin of their
  check, the synchronizer's side first, sized 5 at a 0.15 ns margin (worst
  recovery +0.26 ns) and 7 at 0.5 ns, where the path of signoff-4's worst
  endpoint went from -0.64 ns to +0.90 ns. The worst slack left, -0.23 ns,
  is a setup path in the slicer. The step keeps the 0.5 ns margin, the most
  that the ECO's own routing moved a recovery path in signoff-4 (-0.64 ns
  before it, -0.18 ns after).
* SRAM pins. 27 SRAM signal pins lie within three quarters of their limits
  on the routed extraction (input transition over 0.45 ns, output load over
  48 fF): 23 data inputs of the code table, the timestamp log and profile
  bank 0, and 4 data outputs of the code table and the timestamp log, among
  them both pins of signoff-4's misses. Each gets a buffer at the pin: an
  input its own buf_2, an output a buf_4 that drives the rest of its net.
* Clock fanout. One clock buffer drives more than eight loads, the
  south-west mouth's root with 16; a copy on the same input takes half of
  them.

The three steps are in the ECO stage from commit 9e74b7f, and run signoff-5
is their test on a routed block ("Run record: fifth full sign-off run").
