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
