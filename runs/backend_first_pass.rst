====================================================
Run record: first pass of scan, clock tree and route
====================================================

The stages after placement (scan stitching, clock tree with timing repair,
routing, fill and the GDS stream) were written and run for the first time on
the placed database of a working tree between commits 97555c8 and 5025296.
Scan stitching and the clock tree completed. Routing did not reach a detailed
route within the session, so there is no routed database, no GDS and no whole
sign-off run yet. The scripts land as they stood, unverified past global
routing.

stitch-1 built the nine chains by placement, eight on clk_core and one on
clk_cfg, none crossing a clock domain::

    stitch  chains 9  flops 7306  lengths 877/877/877/877/877/877/877/871/296

cts-1 built both trees with eight sinks at most per buffer, hung the SRAM
clock pins on an early branch, and matched the clk_cfg tree to clk_core at
the crossing registers. The tree's figures are compared with the targets below.

=======================================  ==================  ====================
Figure                                   Target              cts-1
=======================================  ==================  ====================
SRAM clock lead at the fast corner       at least 0.4 ns     0.420 to 0.576 ns
SRAM clock lead at the slow corner       about 0.8 ns        0.874 to 1.262 ns
clk_cfg against clk_core, crossings      matched             0.133 ns slow,
                                                             0.023 ns fast
clk_core skew                            see section 5       0.606 ns slow,
                                                             0.246 ns fast
clk_core insertion delay, mean           none set            2.543 ns slow,
                                                             1.114 ns fast
Setup after repair, slow                 0                   -0.303 ns
Hold after repair, slow and fast         0                   0.000 ns
Delay cells for hold                     counted             296
Utilization                              52% final           51.85%
=======================================  ==================  ====================

route-1 and route-2 met no global-route overflow on Metal1 to Metal5, but
timing with global-route parasitics fell far from the tree's estimate::

    route  global route 0  slow setup WNS -4.429 TNS -134.157 hold WNS -0.108
           fast hold WNS -0.279 TNS -2.761

Repair with the global-route parasitics brought one trial to a slow setup WNS
of -0.10 ns and a fast hold WNS of -0.033 ns (RSZ-0064, hold not repaired
within margin). The worst setup paths end on the profile banks' write-data
pins (u_profile_bank1/u_macro/B_DIN), where the early SRAM clock takes its
lead out of the path from the adders. The 0.606 ns skew of clk_core at the
slow corner also exceeds what the clocks check of sign-off allows at the port
registers.

Open. Detailed routing, antenna repair, fill, the GDS, the audit of the GDS
and the whole sign-off run have not run. Before the next attempt the SRAM
write-data paths need a register nearer the bank or a smaller lead on the
write port, and the tree's skew must come down. The utilization after the
tree, 51.85%, leaves almost no margin against the 52% target, so the outline
will be re-derived from the measured area at RTL freeze.
