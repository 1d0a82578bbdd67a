===================================
Run record: fifth full sign-off run
===================================

signoff-5 is `make signoff RECORD=--record THREADS=8` on a clean clone of
commit 9e74b7f, started on 21 December 2026. Its flow differs from
signoff-4's only in the ECO stage, which now repairs three classes at their
cause on the routed extraction before it changes anything else (probe eco-8
in "Run record: ECO on the routed extraction"):

* the buffers of the two reset trees on a path within 0.5 ns of its recovery
  check are sized up, the synchronizer's side first, for an output slew of
  0.3 ns;
* each SRAM signal pin within three quarters of its slow-corner limit
  (input transition over 0.45 ns, output load over 48 fF) gets a buffer at
  the pin;
* a clock buffer over the fanout limit of 8 gets a copy on the same input
  that takes a share of its loads.

The clone's build folder was seeded with signoff-4's stage databases up to
the detailed route. make's content stamps of those stages matched the
clone's inputs, which signoff-4 had used unchanged, so make ran the ECO
stage and everything after it, and took the earlier stages as built; their
figures below are signoff-4's. ci-4 had shown that a clean build repeats
placement exactly at a pinned thread count. Run clean-5 then built the same
flow on a clone of 932e8df with an empty build folder at eight threads
(make build/rxbb/8_route.odb, then make views), alongside the release run.
Its synthesized netlist and its stage databases up to the detailed route had
the same MD5 sums as signoff-4's, with the same content stamps, and its ECO,
fill and final databases, final netlist, LEF, Liberty models and SDC the same
as signoff-5's, with the same ECO summary. Its SPEF files differed only in
their date line, and its GDS only in the dates of its library and cell
records (compared record by record, with those dates left out). So the
seeded build of signoff-5 equals a clean one.

The sign-off command was stopped once, ten minutes in, when slack and
electrical failed only because nothing failed under their rows in
signoff/pending. The rows were removed (commit 08ab3f3), the clone was
brought to that commit, and make signoff was started again; every stage was
then up to date, so the command and the own checks ran anew on the same
databases.

Flow
----

The ECO's summary was::

    eco  routed        slow setup WNS -0.644 TNS -6.620 hold WNS -0.087 ... fast hold WNS -0.056
    eco  clk_cfg against clk_core, slow +0.280 ns, fast +0.166 ns, 26 delay buffers, trim 3
    eco  7 reset tree buffers sized, 27 SRAM pins near their limits
    eco  reset trees   slow setup WNS -0.229 TNS -1.675
    eco  sized         slow setup WNS -0.363 TNS -2.777
    eco  27 SRAM pins buffered, 1 clock buffers split for fanout
    eco  design, hold  slow setup WNS -0.215 TNS -1.010 hold WNS 0.000
    eco  repaired      slow setup WNS 0.000 TNS 0.000 hold WNS 0.000
    eco  307 cells added or resized, 590 nets changed
    eco  DRC violations 0  antenna violations 0
    eco  extracted     slow setup WNS -0.151 TNS -0.151 hold WNS 0.000 ... fast hold WNS 0.000
    eco  clk_cfg against clk_core, slow +0.002 ns, fast +0.044 ns
    eco  delay cells 359  instances 43622  utilization 51.95%

The reset sizing took the routed block from -0.644 ns (recovery into the
bank 1 channel) to -0.229 ns (a setup path of the slicer) before any other
repair. The sizing for setup on the global route then read -0.363 ns, as in
signoff-4, and the repairs on placement estimates met setup and hold. On the
ECO's extraction the worst recovery path has +1.10 ns, and one setup path
into the bank 2 channel -0.151 ns. The flow's extraction also reads one
SRAM data input, A_DIN[49] of the code table, at 0.60 ns against 0.595 ns; it
was not among the 27 pins, since the ECO's routing moved its net.
The ECO took 45 minutes and its extraction in a session of its own 3 more.

Sign-off
--------

The command ran every check in both modes at the slow, typical and fast
corners, and its verdict was SIGNOFF PASS: 28 checks pass, and lock, frozen,
rebuilt, levels, faults and record had nothing to judge, each with its
reason (excerpt signoff-5_command.txt). The lock had nothing to compare in
the clone's folder; `signoff lock` in the project's own checkout passes. The
record check wrote runs/signoff.csv, committed with this record.

========================================  ======================================================
Check                                     Result
========================================  ======================================================
design, size, structure, placement,       pass
crossings, antenna, bench, equiv, grid,
parasitics, corners, coverage, clocks,
exceptions, constrained, sdc, power,
macros, routing, gatesim, ir, rtl,
mutants, lvs, drc (4,446 s), goals,
slack, electrical
========================================  ======================================================

Its figures, against signoff-4, were as follows.

===============================  ==============  ==============
Figure                           signoff-4       signoff-5
===============================  ==============  ==============
Setup, slow, func                +0.143 ns       +0.029 ns
Recovery, slow                   -0.108 ns       met
Hold, worst corner               +0.040 ns       +0.047 ns
Pins over the slew limit         1               0
Pins over the load limit         1               0
Pins over the fanout limit       1               0
Cell area                        946,623 um2     946,946 um2
Utilization                      51.94%          51.95%
Hold delay cells                 359             359
Power, sustained workload        32.0 mW         32.0 mW
Static IR drop                   0.26% (3.1 mV)  0.25% (3.1 mV)
DRC, LVS                         clean           clean
===============================  ==============  ==============

The worst setup path (excerpt signoff-5_func_slow_worst_setup.txt) runs
from the profile accumulator's symbol cycle counter to a read address
register in the bank 2 channel, through the channel's mouth. It has 29 ps;
the capture clock reaches the channel through the gated adder clock about
0.65 ns earlier than the launch register's clock, which the tree did not
balance. It is the weakest margin of the design, and a later change to the
ECO or the tree should look at it first. The flow's extraction read the
same path at -0.151 ns, as it read signoff-4's at about 0.3 ns worse than
the sign-off.

Own checks
----------

Every own check passed (excerpt signoff-5_own_checks.txt): the approved-list
audit at every stage and on the GDS, the final layout (51.95%, 359 delay
cells), scan shift through all nine chains (7,594 of 7,594 flops), the
four-state reset on the RTL and both netlists, clock skew (clk_cfg against
clk_core +0.012 ns at slow, +0.047 ns at fast; port-register spread
0.132 ns and 0.041 ns) and the hand-off views, each with its self-test.
make signoff ran the ECO in 45 minutes and its extraction in 3, fill, the
GDS and the views in about 3, and, once restarted, the sign-off command in
86 minutes (74 of them in DRC, alongside the other checks) and the own
checks in 5.

CI
--

ci-5 is .ci/run on a clean clone of 08ab3f3 with an empty HOME and four
threads. It passed in 1,190 seconds: the bench, coverage and mutants, the
flow through placement (which repeated placement exactly, 883,078 um2 and
setup met), the early sign-off run and the floorplan check with its
self-test.
