=========================================================
Run record: release 1.2, pins, clock leaves and port skew
=========================================================

Runs lp-2 and lp-3 built release 1.2 again with three causes of lp-1's
misses fixed at their stage, each at eight threads with make lp-release in
build/rxbb_lp. The floorplan stage places every signal pin from the frozen
check's start DEF and fixes it (flow/scripts/floorplan_lp.tcl), and the
placement stage runs without the pin placer (flow/scripts/place_lp.tcl),
since place_pins crashed in ppl::IOPlacer::initConstraints once every pin
was fixed. The clock tree stage adds release 1.2's leaf buffers and port
register alignment after release 1.0's trees (flow/scripts/cts_lp.tcl,
flow/rxbb_lp/clock.tcl). The four-state reset check now compiles the
patched RTL, whose REPORT step is written as if and else instead of an enum
ternary.

Synthesis
---------

The patched RTL synthesizes to fewer cells than release 1.1's, since the
gated groups lose their hold multiplexers (from the synthesis logs of lp-2
and rebuild-1.1).

==================  ===========  ===========
Synthesis           Release 1.1  Release 1.2
==================  ===========  ===========
Cells               36,806       36,417
Area (um2)          700,838      697,417
Clock gates         38           52
==================  ===========  ===========

A power estimate on the placed database, before any route, could not be
made with the sign-off command: its power check extracts the routed nets
and stopped on lp-2's placement with "extraction found no routed net"
(run lp-place-power). The first routed figure is lp-1's.

Frozen pins
-----------

The frozen check on the clock tree database of lp-2 passed its four items
(outline, pins, pin order, ports) with ``signoff run signoff/rxbb_lp.toml
--only frozen -D stage=7_cts`` (run lp-2-frozen), where lp-1 had 191 pins
moved and 189 out of order. The full runs passed it again.

Clock leaves and port registers
-------------------------------

The gated groups of release 1.2 are small and spread along the die, and the
tree builder drove some of them from leaves 600 to 850 um long. On lp-2's
tree before the change, the worst clock pin slew at slow was 229 ps on the
placement estimate (u_profile_accumulator/symbol_cycle_q[4], a 853 um leaf
of the accumulator's timing gate), and lp-1 had failed the command's 150 ps
at typ on three first path flops. A flop farther than 150 um from its leaf
buffer now gets a buffer beside it, one for each group of flops within
150 um (29 buffers). The worst clock pin slew at slow then fell to 145 ps on
the estimate.

The leaf buffers made some port registers later, so the stage then brings
the earliest port registers of each clock up to 0.20 ns below the latest
with delay buffers ahead of their clock pins, a chain for each leaf net
(15 nets on clk_core and 8 on clk_cfg). The own skew check on the final
database gives these spreads.

==========================  ===========  ===========  ===========
Port register spread (ns)   lp-1         lp-3, slow   lp-3, fast
==========================  ===========  ===========  ===========
clk_core                    0.404 slow   0.221        0.073
clk_cfg                     pass         0.221        0.074
==========================  ===========  ===========  ===========

Run lp-2-signoff (``signoff run signoff/rxbb_lp.toml --record`` on lp-2)
then failed only its clocks check, on one item::

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.52939 ns (at most 0.5),
    u_receive_sequencer/acq_start$_DFF_PN0_/CLK at 3.273, mean 2.744;
    1 of 142 port registers over

The command counts the nine scan chain tails as port registers in
functional mode, because they drive scan_out through a buffer, and the own
check and the clock stage's alignment leave the scan ports out. The tail of
chain 4 sat behind a leaf buffer 516 um from its leaf. The routed repair
stage (flow/scripts/eco_lp.tcl) now gives every port register that arrives
more than 0.35 ns after its clock's mean a buf_8 of its own beside it, fed
from the lowest net of its tree whose driver arrives by 0.10 ns after the
mean, never above a clock gate. In lp-3 this took three sequencer registers
(0.552, 0.460 and 0.405 ns late) to about 0.19 ns after the mean on the
placement estimate, with 32 ps of clock slew. Only the repair stage ran
again for lp-3, so lp-2 and lp-3 share everything up to the route.

The route stage that lp-2 and lp-3 share is drawn below
(flow/scripts/layout_image.py on build/rxbb_lp/8_route.def, run lp-2).
SRAMs are grey and standard cells blue.

.. image:: lp_route.png

Flow timing
-----------

The flow's timing of each stage of lp-3 with the kit's cell Liberty, from
the stage summaries, is listed below.

::

    cts     slow  setup WNS 0.000 TNS 0.000  hold WNS 0.000   fast hold WNS 0.000   delay cells 395
    groute  global route  slow setup WNS -0.597 TNS -25.542  fast hold WNS -0.058
    groute  repair 1      slow setup WNS -0.177 TNS -0.889   fast hold WNS 0.000
    route   extracted     slow setup WNS -0.463 TNS -9.568  hold WNS -0.012  fast hold WNS -0.062
    eco     repaired      slow setup WNS 0.000  TNS 0.000   hold WNS 0.000   fast hold WNS 0.000
    eco     extracted     slow setup WNS -0.026 TNS -0.026  hold WNS 0.000   fast hold WNS 0.000
    eco     delay cells 554  instances 45689  utilization 52.85%  DRC 0  antennas 0

The routed repair reaches 0.000 on its global route estimate, and the
detailed route that follows it leaves one endpoint at -0.026 ns with the
kit's Liberty (lp-2: -0.077 ns on five endpoints; release 1.1: -0.178 ns on
13). The path runs from u_timing_loop/upper_lane_q[1] through the fine
search datapath to u_timing_loop/positive_limit_q, with a buf_1 fanout
buffer (fanout17408) and a buf_1 placement buffer (place13827) on it, which
the repair sized on the estimate and the route then made 26 ps slower. The
miss is listed and no repair was run on it.

Sign-off and own checks
-----------------------

Run lp-3-signoff (``make signoff-1.2-command RECORD=--record``, that is
``signoff run signoff/rxbb_lp.toml -j 8 --record``) ended with SIGNOFF PASS
and 30 checks passed in about 38 minutes, the DRC in 1,994 s. The clocks
check passed all 16 items, and the frozen check its four. ``make
signoff-1.2-own`` on the same database passed every own check: the cell-list
audit of every stage and the GDS (no unlisted master), the scan shift through
all nine chains, the four-state reset on the patched RTL and both netlists,
the skew check at slow and fast, the floorplan and final layout checks and
the reading of every view.

=============================  ===============  ===============  ===============
Figure                         Release 1.1      lp-2             lp-3
                               (signoff-e1)     (lp-2-signoff)   (lp-3-signoff)
=============================  ===============  ===============  ===============
Power (mW)                     33.22            21.20            21.21
  flops                        16.05            not split        8.49
  clock buffers                12.18            not split        7.86
  clock gates                  0.08             not split        0.11
  logic                        2.38             not split        2.23
  SRAMs (estimate)             2.52             2.52             2.52
clk_core mean, slow (ns)       2.905            not read         2.736
clk_core mean, typ (ns)        1.826            not read         1.728
clk_core mean, fast (ns)       1.236            not read         1.165
clk_cfg mean, slow (ns)        3.076            not read         2.861
clk_cfg mean, typ (ns)         1.932            not read         1.801
clk_cfg mean, fast (ns)        1.323            not read         1.233
Setup, command (ns)            +0.048           +0.141           +0.191
Hold, command (ns)             +0.080           +0.041           +0.043
Setup, kit's Liberty (ns)      -0.178           -0.077           -0.026
Hold, kit's Liberty (ns)       met              met              met
Cell area (um2)                986,201          977,867          978,110
Utilization (%)                53.08            52.84            52.85
Wire (m)                       3.51             3.40             3.40
Clock buffers (buf_8)          1,840            not counted      2,064
Flops behind a gate            5,403            7,286            7,286
clk_core port skew, command    pass             fail, 0.529 ns   pass
Verdict                        SIGNOFF PASS     FAIL (clocks)    SIGNOFF PASS
=============================  ===============  ===============  ===============

The power by unit is in the specification, section 6.3. Its tables come from the power
check alone on the release 1.1 database built again in this session at
eight threads (run power-e1, 33.224 mW, with the flow's timing of its final
route as before, -0.178 ns) and on lp-3's database (run power-lp3,
21.209 mW).

Run full-1.2, make signoff on a clean clone of c9c0e5a with an empty build
folder, built every stage again and ran the command and the own checks in
1 h 43 min at eight threads, beside the release run. It ended with SIGNOFF
PASS (30 checks, the lock not applicable outside the project's folder) and
every own check passing, and its final netlist and DEF equal lp-3's byte for
byte.

Not run: a formal check of the held value of each gated group, and a repair
of the last 0.026 ns of the kit's Liberty timing.
