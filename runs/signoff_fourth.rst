====================================
Run record: fourth full sign-off run
====================================

signoff-4 is `make signoff RECORD=--record THREADS=8` on a clean clone of
branch commit 9ea9873, started on 20 December 2026 while signoff-3 was in
its ECO stage. It adds two changes to the flow of signoff-3:

* Every repair from placement to the ECO holds nets to 1.0 ns of transition,
  set in the flow only and never in the block's constraints or views. exp-8
  had shown 0.75 ns to take the weakly driven nets into the channels out of
  the worst paths, at 52.18% utilization ("Run record: repair transition
  limit and shared SRAM ties").
* The tie cells at the SRAM pins are shared by up to eight neighbouring pins
  of the same value within 20 um, which removes 1,142 tie cells (8,290 um2).

It was fast-forwarded before the ECO stage to 6c9a76e, which extracts the
ECO's routed result in a session of its own, and restarted once from the
route stage so that make read that change. A commit that took the ECO's
design and last setup repairs out, on the ECO's wrong second extraction of
signoff-3, was reverted before the ECO ran. The stages and checks therefore
ran on the flow of 6c9a76e.

Flow
----

The stage summaries were::

    place   corner slow  WNS 0.000 ns  TNS 0.000 ns  instances 39329  utilization 50.10%
    stitch  chains 9  flops 7594  lengths 913/913/913/913/913/913/913/907/296
    cts     delay cells 157  instances 42848  utilization 51.66%
    groute  global route  slow setup WNS -0.510 TNS -8.400 ... fast hold WNS -0.037
    groute  hold repair  slow setup WNS -0.188 TNS -0.361 hold WNS 0.000 ... fast hold WNS 0.000
    groute  overflow 0  delay cells 214  instances 43246  utilization 51.83%
    route   extracted  slow setup WNS -0.644 TNS -6.620 hold WNS -0.087 ... fast hold WNS -0.056
    route   DRC violations 0  antenna violations 1  wire length 3273624 um
    eco     clk_cfg against clk_core, slow +0.280 ns, fast +0.166 ns, 26 delay buffers, trim 3
    eco     sized         slow setup WNS -0.363 TNS -2.777
    eco     design, hold  slow setup WNS -0.215 TNS -1.010 hold WNS 0.000
    eco     repaired      slow setup WNS 0.000 TNS 0.000
    eco     284 cells added or resized, 549 nets changed
    eco     DRC violations 0  antenna violations 0
    eco     extracted     slow setup WNS -0.176 TNS -0.897 hold WNS 0.000 ... fast hold WNS 0.000
    eco     clk_cfg against clk_core, slow -0.030 ns, fast +0.035 ns
    eco     delay cells 359  instances 43578  utilization 51.94%

Against signoff-3 the limit met setup at placement (0.000 against -1.041 ns)
and put the global route at -0.188 ns against -0.811 ns, and the routed
extraction at -0.644 ns against -1.424 ns, for 0.04% more utilization at the
end. The stages took 7 minutes for placement, 7 for the tree, 11 for the
global route, 48 for the detailed route and 50 for the ECO.

Sign-off
--------

The command ran every check in both modes at the slow, typical and fast
corners, and its verdict was SIGNOFF OPEN: 26 checks pass, and slack and
electrical are open on their listed misses (excerpt signoff-4_command.txt).

========================================  ======================================================
Check                                     Result
========================================  ======================================================
design, size, structure, placement,       pass
crossings, antenna, bench, equiv, grid,
parasitics, corners, coverage, clocks,
exceptions, constrained, sdc, power,
macros, routing, gatesim, ir, rtl,
mutants, lvs, drc (5,246 s), goals
slack                                     open: recovery -0.108 ns at 5 endpoints (core reset
                                          into the bank 1 channel) at slow in func; setup met
                                          at every corner (+0.143 ns at slow)
electrical                                open: A_DIN[19] of the timestamp log SRAM at 0.800 ns
                                          against its pin limit of 0.595 ns (0.477 against
                                          0.476 ns at typical), A_DOUT[46] of the code table
                                          SRAM with 67.1 fF against 64 fF, and
                                          clkbuf_0_clock_mouth_south_west_2_net driving 16 loads
                                          against a fanout limit of 8
========================================  ======================================================

Its figures, against signoff-3, were as follows.

===============================  ==============  ==============
Figure                           signoff-3       signoff-4
===============================  ==============  ==============
Setup, slow, func                -0.614 ns       +0.143 ns
Recovery, slow                   -0.219 ns       -0.108 ns
Hold, worst corner               +0.013 ns       +0.040 ns
Pins over the slew limit         25              1
Pins over the load limit         6               1
Pins over the fanout limit       0               1
Cell area                        945,360 um2     946,623 um2
Utilization                      51.90%          51.94%
Hold delay cells                 210             359
Power, sustained workload        32.0 mW         32.0 mW
Static IR drop                   0.23% (2.7 mV)  0.26% (3.1 mV)
DRC, LVS                         clean           clean
===============================  ==============  ==============

The worst recovery path (excerpt signoff-4_func_slow_worst_recovery.txt)
runs from the core reset synchronizer round the north-west stack through
buf_2 and buf_4 cells of 200 to 260 fF each, 0.6 to 0.8 ns a stage, all
within the 1.0 ns limit. The clock tree stage built the south-west mouth's
tree with its root buffer driving 16 fan-out buffers, which signoff-3's
tree did not; the tree stage's own report does not check fanout.

Own checks
----------

Every own check passed (excerpt signoff-4_own_checks.txt): the approved-list
audit at every stage and on the GDS, the final layout (51.94%, 359 delay
cells), scan shift through all nine chains (7,594 of 7,594 flops), the
four-state reset on the RTL and both netlists, clock skew (clk_cfg against
clk_core -0.018 ns at slow, +0.038 ns at fast; port-register spread 0.141 ns
and 0.043 ns, on the ECO's extraction made in a session of its own) and the
hand-off views, each with its self-test.

CI
--

ci-4 is .ci/run on a clean clone of main with branch commit 6c9a76e merged,
with an empty HOME and four threads. It passed in 24 minutes 40 seconds: the
bench, coverage and mutants, the flow through placement (which repeated
signoff-4's placement exactly, 883,078 um2 and setup met), the early sign-off
run and the floorplan check with its self-test.
