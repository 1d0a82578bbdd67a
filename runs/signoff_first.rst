===================================
Run record: first full sign-off run
===================================

signoff-1 is `make signoff RECORD=--record THREADS=8` on a clean clone of the
repository, started at commit 4c192f1 (RTL freeze) on 20 December 2026. Two
flow faults showed during it and were fixed in the clone by fast-forward, each
before the stage that it touches ran: hold repair on the global route's
parasitics (68a3536, before routing) and the name of the streamed GDS
(2bf33bb, after the stream had stopped with "RuntimeError: Cannot determine
format from filename in Layout.write"; make was started again and went on from
the GDS). The stages and checks therefore ran on the content of 2bf33bb.

Flow
----

The flow took the frozen RTL through every stage to a GDS and the hand-off
views. Placement, the tree and global routing repeated run exp-5 exactly.

::

    stitch  chains 9  flops 7584  lengths 911/911/911/911/911/911/911/911/296
    cts  slow  setup WNS -0.012 ns  TNS -0.012 ns  hold WNS 0.000 ns  TNS 0.000 ns
    route  global route  slow setup WNS -2.544 TNS -113.782 ... fast hold WNS -1.097
    route  repair 1  slow setup WNS -1.975 TNS -26.661 ... fast hold WNS -0.013
    route  extracted     slow setup WNS -1.720 TNS -21.134 hold WNS -0.052 ... fast hold WNS -0.037
    route  overflow 0  DRC violations 0  antenna violations 0  wire length 3283370 um
           instances 43819  utilization 52.00%

Setup repair on the route's parasitics reached -0.16 ns, but hold repair
then put delay cells on the same paths, whose new nets it estimated from
placement, and setup fell to -1.98 ns. The detailed route converged to no
violation after five iterations, and two rounds of diode repair left no
antenna violation.

Sign-off
--------

The command ran every check in both modes at the slow, typical and fast
corners. Its results are listed below.

========================================  ======================================================
Check                                     Result
========================================  ======================================================
design, size, placement, antenna,         pass
equiv, rtl, crossings, grid, parasitics,
corners, macros, routing, power, ir,
lvs, sdc, constrained, exceptions
bench, coverage, mutants                  open: run drift misses at +40 ppm (DR-19)
gatesim                                   every run passes on both netlists but drift
structure                                 10 AXI address and protection inputs unread, as the
                                          interface specifies; listed under [[allow]] after
                                          this run
electrical                                39 pins over the slew limit (3.7 ns against 2.507 ns)
                                          and 9 over 300 fF, on profile bank nets
slack                                     setup -2.038 ns, recovery -0.768 ns, hold -0.012 ns
                                          slow and -0.006 ns fast
clocks                                    slew 216 ps against 150 ps at 3 channel registers;
                                          port registers within their limit
drc                                       pass, the kit's decks on the streamed GDS (4,661 s)
goals                                     pass: 131,072 lane-cycles, 106 cycles of overhead,
                                          latency 4
========================================  ======================================================

The command's verdict was::

    SIGNOFF FAIL rxbb (not signed off): 20 passed; failed: gatesim, structure, slack,
    clocks, electrical; open: bench, coverage, mutants

The worst setup path (excerpt signoff-1_func_slow_worst_setup.txt) runs from
the accumulator's offset register into a write address register of bank 2 in
its channel, through thirteen hold delay cells, two of which drive the route
into the channel (0.21 pF each, 1.1 ns each)::

    Startpoint: u_profile_accumulator/offset_q[5]$_DFF_PN0_
    Endpoint: u_profile_accumulator/u_bank_adder2/write_addr_q[6]$_DFF_PN0_
                                           -2.0384   slack (VIOLATED)

Cause and next step
-------------------

The registers in the profile bank channels take their clock and reset
through routes around the SRAM stacks. The tree, its repair and placement
estimate those nets as straight lines across the SRAMs, so at global route
the channel registers' clock arrives up to about 1 ns later than the tree
planned, and the reset into them is slow. Hold on paths into the channels
then needs delay, which costs setup on the same paths, and the reset misses
recovery. The next flow change gives each channel its own clock and reset
branch that enters at the mouth, so that the tree and the repairs see its
real length, and repairs hold before setup on the route's parasitics.

The project's checks
--------------------

make signoff then ran the project's checks (excerpt
signoff-1_own_checks.txt). The cell-list audit found no unlisted master in
any stage or in the GDS. The scan shift passed through all nine chains of the
final netlist (7,584 flops), and the four-state reset check passed on the RTL
and both netlists. Each self-test rejected its broken input. Two checks
missed::

    MISS  utilization 52.00% above 52.0% (cells 948844 um2, macros 849302 um2, core 3457825 um2)
    MISS  clk_cfg crossing registers +0.245 ns from clk_core, beyond 0.150 ns

The utilization is 52.003%. The final database holds 1,064 hold delay cells
(15,444 um2), 446 of them before logic and 538 on scan inputs, most of them
for the late channel clock. The clk_cfg delay was matched on the tree's
placement estimate, which put the clk_core registers 0.30 ns later than the
routed extraction does. Both are listed in signoff/pending.

After the run
-------------

The 10 unread AXI inputs were listed under [[allow]] with their reason, and
`signoff run --only structure` on the same database then passed (7 of 7).
Coverage and mutants were not judged, because they need every bench run to
pass. The run wrote its 21 figures to runs/signoff.csv.
