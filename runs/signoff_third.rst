===================================
Run record: third full sign-off run
===================================

signoff-3 is `make signoff RECORD=--record THREADS=8` on a clean clone of
the repository, started at commit a78fc09 on 20 December 2026 with the
sign-off's capacitance scaling in the route and the ECO, and the ECO's
repairs on the routed extraction. The project's scan shift check, run by
hand on the tree stage's database, found the chains broken as in signoff-2
(3,060 of 7,594 flops in chains), although the stitched database passed,
so the run was stopped and restarted from the tree at c7c89ba, which traces
each chain through the stitch stage's hop buffers before ordering it again.
It was fast-forwarded to d2166f2 before the ECO stage, for the ECO's order
of repairs ("Run record: ECO on the routed extraction"). The stages and
checks therefore ran on the flow of d2166f2.

Flow
----

The stage summaries were::

    place   corner slow  WNS -1.041 ns  TNS -17.417 ns  instances 39669  utilization 50.05%
    stitch  chains 9  flops 7594  lengths 913/913/913/913/913/913/913/907/296
    cts     delay cells 148  instances 43315  utilization 51.71%
    groute  global route  slow setup WNS -0.591 ... fast hold WNS -0.073
    groute  repair 1  slow setup WNS -0.811 TNS -5.695 hold WNS 0.000 ... fast hold WNS 0.000
    groute  overflow 0  delay cells 177  instances 43634  utilization 51.80%
    route   extracted  slow setup WNS -1.424 TNS -59.038 ... fast hold WNS -0.022
    route   DRC violations 0  antenna violations 1  wire length 3324932 um
    eco     clk_cfg against clk_core, slow +0.232 ns, fast +0.135 ns, 25 delay buffers, trim 2
    eco     sized         slow setup WNS -0.753 TNS -7.511
    eco     design, hold  slow setup WNS -0.749 TNS -81.309
    eco     repaired      slow setup WNS -0.069 TNS -0.320
    eco     215 cells added or resized, 413 nets changed
    eco     DRC violations 0  antenna violations 0  delay cells 210  utilization 51.90%

The route stage now reads its extraction scaled as the sign-off does, so its
-1.424 ns stands against -0.668 ns on the nominal extraction of signoff-2.
The ECO's own session then read the routed result at -2.163 ns, which a
session of its own later put at -0.830 ns (setup) and the sign-off at
-0.614 ns; the second extraction in one session is wrong, and the flow now
extracts the ECO's result in a session of its own. The stages took 10
minutes for placement, 11 for the tree, 12 for the global route, 39 for the
detailed route and 45 for the ECO.

Sign-off
--------

The command ran every check in both modes at the slow, typical and fast
corners, and its verdict was SIGNOFF OPEN: 26 checks pass, and slack and
electrical are open on their listed misses (excerpt signoff-3_command.txt).

========================================  ======================================================
Check                                     Result
========================================  ======================================================
design, size, structure, placement,       pass
crossings, antenna, bench, equiv, grid,
parasitics, corners, coverage, clocks,
exceptions, constrained, sdc, power,
macros, routing, gatesim, ir, rtl,
mutants, lvs, drc (5,389 s), goals
slack                                     open: setup -0.614 ns at 31 endpoints (offset_q into
                                          bank 0's write address), recovery -0.219 ns at 8 (core
                                          reset into the bank 1 channel), both at slow in func
electrical                                open: 25 pins over the slew limit (worst 2.875 ns
                                          against 2.507 ns at mouth_place_north_west_94/A) and 6
                                          over 300 fF (worst 419 fF at fanout17535/X) at slow
========================================  ======================================================

Its figures, against signoff-2, were as follows.

===============================  ==============  ==============
Figure                           signoff-2       signoff-3
===============================  ==============  ==============
Setup, slow, func                -1.298 ns       -0.614 ns
Recovery, slow                   -0.213 ns       -0.219 ns
Hold, worst corner               +0.015 ns       +0.013 ns
Pins over the slew limit         62              25
Pins over 300 fF                 10              6
Cell area                        947,672 um2     945,360 um2
Utilization                      51.97%          51.90%
Hold delay cells                 456             210
Power, sustained workload        31.9 mW         32.0 mW
Static IR drop                   met             0.23% (2.7 mV)
DRC, LVS                         clean           clean
===============================  ==============  ==============

On the worst setup path (excerpt signoff-3_func_slow_worst_setup.txt) the
mouth buffer mouth_place_north_west_101, a buf_1 after the tree's area
recovery, drives 248 fF at 1.56 ns of transition. The worst recovery path
(excerpt signoff-3_func_slow_worst_recovery.txt) runs from the core reset
synchronizer through buf_1 and buf_2 cells of 200 to 300 fF each.

Own checks
----------

Every own check passed (excerpt signoff-3_own_checks.txt): the approved-list
audit at every stage and on the GDS, the final layout (51.90%, 210 delay
cells), scan shift through all nine chains (7,594 of 7,594 flops), the
four-state reset on the RTL and both netlists, clock skew (clk_cfg against
clk_core -0.096 ns at slow, +0.001 ns at fast; port-register spread 0.151 ns
and 0.057 ns) and the hand-off views, each with its self-test. The skew check
read the SPEF that the ECO's session wrote after its second extraction,
which is pessimistic on long nets, so its figures are not the sign-off's
(2.935 and 2.878 ns mean arrival for clk_cfg and clk_core at slow there).

What it showed
--------------

* The scan chains are whole again: 7,594 of 7,594 flops shift through nine
  chains on the final database.
* The ECO on the routed extraction works. From the route stage's -1.424 ns
  on the flow's scaled extraction, the sign-off reads -0.614 ns after the
  ECO, against -1.298 ns in signoff-2. Recovery is about the same
  (-0.219 ns against -0.213 ns).
* The worst paths are still the nets from the band into the profile bank
  channels, now the offset register's fan-out to bank 0's write address and
  the core reset into the bank 1 channel, through weak buffers that the
  Liberty's transition limit allows.
