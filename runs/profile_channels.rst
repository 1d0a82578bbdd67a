================================================================
Run record: profile bank channels and repair on the global route
================================================================

These runs took the trial netlist from placement to global route until the
route met no overflow and setup was nearly met. The runs named exp ran in a
scratch build folder on the working tree between commits c6444b6 and
4c192f1, each stopped at global route once its figures were read.

Crossing paths after the tree
-----------------------------

cts-2 repeated the tree of the first pass on the placed database of place-5.
Its worst setup path started on a clk_cfg register and ran through the
first-path unit's multiplier, with the 0.40 ns inter-clock uncertainty on
top (excerpt cts-2_worst_setup.txt)::

    Startpoint: u_register_file/fraction[4]$_DFFE_PN1P_
    Endpoint: u_first_path/product[17]$_DFFE_PN0P_
                                     -0.30   slack (VIOLATED)

Every clk_core path had 2.6 ns or more. The fraction and the slicer's
settings are now copied into clk_core before use (c6444b6), and the slicer's
cycle sum and payload-start select were restructured without changing its
timing (c598d7f).

Write data around the SRAM stacks
---------------------------------

route-3 met no overflow, but global-route parasitics put the profile bank
inputs more than 5 ns behind, and repair left 3.8 ns::

    route  global route  slow setup WNS -5.251 TNS -156.319
    route  repair 1  slow setup WNS -3.820 TNS -83.735

The worst path ran from one replace register, which synthesis had merged
for all four banks, through the adders of a bank to its B_DIN pin, with a
buf_1 driving 0.27 pF (excerpt route-3_worst_setup.txt). The adders stood
north of u_profile_bank2, whose pins face the channel south of it, so the
route went around the 703 um macro. Placement measures a net straight
across an SRAM and could not see this. The fixes came in three steps, each
judged at global route:

1. The bank adder is kept whole in synthesis and its cells are moved into the
   channel after global placement (exp-1). The next worst paths ran through
   registers that one bank module still shared with the other stack, such
   as the window write strobe (exp-2, -4.12 ns at B_DIN).
2. Each bank module now registers its own copy of the window request and the
   read strobe and holds its addresses (RTL, 59c2b6e). Global route gave
   -4.57 ns on the address inputs of those registers, repaired to -1.19 ns
   on placement estimates and to -0.80 ns on the route's own parasitics
   (exp-3). The rest was slicer logic that placement had put inside the
   north-west channel, reaching its neighbours around bank 1.
3. The channels are blocked during global placement and freed for the bank
   logic afterwards. At 90 um the mouth of the north-west channel overflowed
   (exp-4, GRT-0116, 745 overflows). At 120 um, with the bank cells spread
   over the half of the channel next to their bank, the route met no
   overflow (exp-5).

Results
-------

The figures below are setup at the slow corner in func mode.

=======  =========  ==========  ============  =================  ========
Run      Placed     After tree  Global route  After repair       Overflow
=======  =========  ==========  ============  =================  ========
route-3  -0.059     -0.298      -5.251        -3.820             0
exp-1    -0.879     -0.321      -3.820        not run            0
exp-2    -0.721     0.000       -4.123        not run            0
exp-3    -0.766     -0.042      -4.566        -1.193 / -0.795    0
exp-4    -0.320     0.000       not run       not run            745
exp-5    -1.169     -0.012      -2.544        -0.163             0
=======  =========  ==========  ============  =================  ========

In exp-3 the first figure after repair is on placement estimates and the
second on the global route's parasitics (a scratch session on the same
database). exp-5 also had the outline of RTL freeze, 2,664 x 1,332 um, and
51.62% utilization after the tree.

Open
----

exp-5 showed hold misses of up to 1.10 ns at the fast corner on global-route
parasitics, most of them on scan inputs of registers in the channels, whose
clock arrives late through the route around the stack. Hold repair with the
route as the parasitics source had not passed its first iteration after
15 minutes and was stopped. It now estimates only the nets that it changes
from placement (68a3536). The tree itself is still built on placement
estimates of the clock nets and does not see that route. The remaining setup
miss, -0.163 ns, is the slicer's slot sum.
