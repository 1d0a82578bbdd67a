====================================
Run record: second full sign-off run
====================================

signoff-2 is `make signoff RECORD=--record THREADS=8` on a clean clone of the
repository, started at commit c916476 on 20 December 2026, with the group
fine search in the RTL and the channel work in the flow. It was stopped in
the clock tree stage when run exp-6 showed the SRAM inputs missing hold by
0.18 ns on the routed extraction, and restarted from the tree at ebef737,
which builds the SRAM clock lead with 0.2 ns more at the fast corner. It was
fast-forwarded twice more before the ECO stage ran, for the ECO's
legalization (caadb06) and its new route (ff04c40), and later for documents
and the pending list, none of which a flow stage reads. The stages and checks
therefore ran on the flow of ff04c40.

Flow
----

The flow took the RTL with the group fine search through every stage to a
GDS and the hand-off views. The stage summaries were::

    place   corner slow  WNS -1.041 ns  TNS -17.417 ns  instances 39669  utilization 50.05%
    stitch  chains 9  flops 7594  lengths 913/913/913/913/913/913/913/907/296
    cts     clk_core slow  registers 7298  insertion delay 2.735 to 3.249 ns, mean 3.031  skew 0.514 ns
    cts     delay cells 224  instances 43386  utilization 51.74%
    groute  channel clock, tree estimate  north_west 218 registers 2.899 to 2.923 ns  south_west 218 registers 2.905 to 3.046 ns
    groute  channel clock, global route  north_west 218 registers 2.612 to 2.732 ns  south_west 218 registers 2.720 to 2.845 ns
    groute  repair 1  slow setup WNS -0.349 TNS -5.228 hold WNS 0.000 ... fast hold WNS 0.000
    groute  overflow 0  delay cells 263  instances 43757  utilization 51.84%
    route   extracted  slow setup WNS -0.668 TNS -12.499 hold WNS 0.000 ... fast hold WNS 0.000
    route   DRC violations 0  antenna violations 0  wire length 3314699 um  utilization 51.85%
    eco     clk_cfg against clk_core, slow +0.332 ns, fast +0.124 ns, 25 delay buffers, trim 4
    eco     284 cells added or resized, 566 nets changed
    eco     extracted  slow setup WNS -0.687 TNS -9.047 hold WNS 0.000 ... fast hold WNS 0.000
    eco     clk_cfg against clk_core, slow -0.139 ns, fast -0.089 ns
    eco     DRC violations 0  antenna violations 0  delay cells 456  instances 44208  utilization 51.97%

The channel registers' clock now arrives 0.2 to 0.3 ns earlier at global
route than the tree planned, where signoff-1 had it up to about 1 ns later.
The ECO's repair added 70 buffers for slew and capacitance, 193 hold delay
cells for the 0.05 ns hold margin and met setup at +0.054 ns. That figure
was not a routed one: the repair had no parasitics source and read
wire-load models (EST-0027 in its log), as "Run record: ECO on the routed
extraction" shows. It then took up every signal wire and routed the block again
from a new global route, because an incremental route had stopped on wires
bent across moved pins (GRT-0703 in exp-6, and DRT-1010 on untouched port
and tie nets). The new route brought the setup miss back, on other nets into
the channels, at -0.687 ns. The stages took 10 minutes for placement, 8 for
the tree, 9 for the global route, 34 for the detailed route and 43 for the
ECO.

Sign-off
--------

The command ran every check in both modes at the slow, typical and fast
corners. Its results are listed below.

========================================  ======================================================
Check                                     Result
========================================  ======================================================
design, size, structure, placement,       pass
crossings, antenna, bench, equiv, grid,
parasitics, corners, coverage,
exceptions, clocks, constrained, sdc,
power, macros, routing, gatesim, ir,
rtl, mutants, lvs
drc                                       pass, the kit's decks on the streamed GDS (4,828 s);
                                          density was not checked by the command
slack                                     open (listed): setup -1.298 ns at 62 endpoints and
                                          recovery -0.213 ns at 11, all into the profile bank
                                          channels; hold met in both modes at every corner
electrical                                open (listed): 62 pins over the slew limit (3.209 ns
                                          against 2.507 ns) and 10 over 300 fF (485 fF), on the
                                          same nets, and 0.611 ns against 0.476 ns at an address
                                          pin of the result1 SRAM at typical
========================================  ======================================================

The command's verdict was::

    SIGNOFF OPEN rxbb (not signed off): 26 passed; open: slack, electrical; not applicable:
    lock, frozen, rebuilt, levels, faults, record

Every bench run passes on the RTL and on both netlists, drift included, and
the clock checks pass where signoff-1 failed on three channel registers at
216 ps. The worst setup path (excerpt signoff-2_func_slow_worst_setup.txt)
runs from the memory bridge's profile request through a row of repair buffers
(buf_1 and buf_2, each driving about 200 fF) to a mouth buffer that area
recovery had sized down to buf_1::

    Startpoint: u_memory_bridge/profile_req$_DFF_PN0_
    Endpoint: u_profile_accumulator/u_bank_adder2/mem_wdata_q[6]$_DFFE_PN0P_
         8  143.6082    0.9101    1.0210   11.4238 ^ mouth_place_south_west_74/X (sg13g2_buf_1)
                                       -1.2976   slack (VIOLATED)

The command reads the kit's extraction rules at 1.12 times their capacitance
for the slow corner, while the flow extracted them nominal, which is most of
the difference between the flow's -0.687 ns and sign-off's -1.298 ns.

Cause and next step
-------------------

The clock, reset and hold of the channels are fixed at their cause. What is
left are the long nets from the band between the west stacks to the channel
mouths, about 800 um, which the repairs buffer weakly and which area recovery
made weaker still. The ECO met them on the routed parasitics, but its route
from scratch changed the wires. A probe of the incremental ECO, with every moved cell's nets taken up (run
eco-1, the ECO script of commit caadb06 on a copy of signoff-2's routed
database), stopped in the detailed route on DRT-1010 again, on port nets
of the east edge that the ECO had not touched, so the router cannot read some
of its own wires on a reloaded database. The next run should extract at the command's
corner scaling, keep the mouth buffers and the band-to-mouth rows out of area
recovery, route the ECO incrementally with the wires that the router cannot
read taken up first, and consider a register at each mouth for the memory
bridge's request.

The project's checks
--------------------

make signoff then ran the project's checks. The cell-list audit found no
unlisted master in any stage or in the GDS. The final layout check passed
(utilization 51.97%, 456 hold delay cells of 6,619 um2: 2 on SRAM inputs, 123
on scan inputs, 27 on flop data and 304 on other logic). The four-state
reset check passed on the RTL and both netlists. The clock check passed at
both corners: clk_cfg against clk_core at the crossing registers -0.130 ns at
slow and -0.085 ns at fast, port-register spread 0.139 and 0.057 ns. Each
self-test that ran rejected its broken input.

The scan shift check failed::

    chains 9  flops in chains 3060 of 7594  shift cycles 1028  patterns 16-bit maximal length
    MISS  chain 0: trace: sample[46]$_DFF_PN0_ reaches u_profile_accumulator/offset_lead_q[10]$_DFF_PN0_, sample[34]$_DFF_PN0_
    MISS  4534 scan flops in no chain, e.g. cycle[0]$_DFF_PN0_, cycle[10]$_DFF_PN0_, cycle[11]$_DFF_PN0_
    SCAN SHIFT FAIL (9 misses) on build/rxbb/final.odb

Stitching had put mouth buffers on the chain hops into the channels. The tree
stage then traced each chain from Q to the next scan data input to order it
again by clock arrival, stopped at the first such buffer, and rewired only
the part it had traced, so the chains broke. The sign-off command does not
trace chains. The scan self-test failed as well, since its broken copy was
made from the broken netlist. The flow now leaves scan data inputs out of the
mouth buffers; that has not been run yet.

Against signoff-1
-----------------

==================================  ==================  ==================
Figure                              signoff-1           signoff-2
==================================  ==================  ==================
Setup at global route after repair  -1.975 ns           -0.349 ns
Setup on the routed extraction      -1.720 ns           -0.668 ns
Hold on the routed extraction       -0.052 ns           0.000 ns
Delay cells after the tree          456                 224
Setup at sign-off                   -2.038 ns           -1.298 ns
Recovery at sign-off                -0.768 ns           -0.213 ns
Hold at sign-off                    -0.012 ns           +0.015 ns
Slew, capacitance pins over         39, 9               62, 10
Clock pin slew                      216 ps (fail)       pass
clk_cfg against clk_core, slow      +0.245 ns           -0.130 ns
Delay cells, final                  1,064               456
Utilization                         52.003%             51.97%
Drift run                           fails               passes
Scan shift                          pass                fail
Verdict                             FAIL                OPEN
==================================  ==================  ==================
