=================================
Run record: trial placement
=================================

The block was synthesized, floorplanned, scan-replaced, given its power grid
and placed with the project's flow (make place) five times while the RTL was
brought to timing. Each figure below is setup at the slow corner
(slow_1p08V_125C) in func mode, with ideal clocks, placement parasitics, 5%
derates and 250 ps uncertainty. Hold, the clock tree and routing were not part
of these runs.

The runs are summarized in the table below.

=========  ===========================  =========  =========  ============  ===========
Run        Source                       WNS (ns)   TNS (ns)   Utilization   Synth cells
=========  ===========================  =========  =========  ============  ===========
place-1    64 lanes, working tree        -4.016    -268.779   55.36%        38,738
place-2    fd9eb3d, clk_cfg 16.667 ns    -4.112    -175.747   49.45%        31,726
place-3    fda8c34 sources re-timed      -2.45     -44.65     49.45%        31,726
place-4    97555c8                       -0.020    -0.035     49.94%        about 32,800
place-5    b5dfb4b                       -0.059    -0.168     50.39%        33,823
=========  ===========================  =========  =========  ============  ===========

place-1 and place-2. With 64 lanes the placed cells took 55.4% of the core
before the clock tree, which with the lane count set at 32 fell to 49.5%.
Both runs failed by about 4 ns on paths from clk_core to clk_cfg, which the
timer launched and captured on the same edge. The tool said why::

    [WARNING STA-1010] No common period was found between clocks clk_core and clk_cfg.
    Endpoint: u_axi_lite_slave/axi_rdata[9]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk_cfg)
                              16.67   16.67   clock clk_cfg (rise edge)
                                     -4.11   slack (VIOLATED)

A period of 16.667 ns is not twice 8.333 ns, so the timer found no common
period and paired edges 1 ps apart. The SDC now writes clk_cfg as 16.666 ns,
exactly twice clk_core, which is within the specification's period.

place-3. The database of place-2 timed again with the corrected SDC left two
real groups of paths, the timing loop's phase update and the slicer's OOK level
update::

    u_timing_loop/acc_q[22]$_DFFE_PN0P_/D      7.70   10.14   -2.45 (VIOLATED)
    u_slicer/level_one_q[16]$_DFFE_PN0P_/D     7.72    8.37   -0.66 (VIOLATED)

Both updates happen once a symbol or once a bit, so each was spread over three
cycles with the same results at the same port cycles (commit 97555c8).

place-4 and place-5. After the fix the worst paths are the slicer's window sum
into the slot sum, five endpoints within 60 ps. place-5 carries revision 2 of
the timing loop, which added about 1,100 cells, and is the trial placement of
record::

    u_slicer/slot_sum_q[14]$_DFFE_PN0P_/D    7.71    7.77   -0.06 (VIOLATED)
    u_slicer/first_half_q[14]$_DFFE_PN0P_/D  7.71    7.77   -0.06 (VIOLATED)
    place  corner slow  WNS -0.059 ns  TNS -0.168 ns  instances 38135  utilization 50.39%

In place-5 the floorplan check passed every item, the flow's checks found no
constraint matching nothing, no unconstrained endpoint (the 14,760 scan inputs
left open until stitching aside), no illegal macro and no unconnected supply,
and the audit found no unlisted master in the netlist or any saved database.

What is still open. The placer puts the correlator in one mass in the middle
of the die rather than the U-shaped ring of the specification's floorplan, and
the bank channels hold little of the add logic, so the ring and the channel
placement are not yet built. Utilization is already 50.4% before the clock
tree and hold repair, so the outline will be re-derived at RTL freeze.
place-1 ran on a working tree before the first commit of the RTL, and
place-3 is a re-timing of place-2's database rather than a new placement.
