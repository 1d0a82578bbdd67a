====================================================
Run record: release 1.2, first implementation (lp-1)
====================================================

Run lp-1 built the power patch on release 1.1's RTL with the release flow at
eight threads (make lp-release, build/rxbb_lp) from synthesis to the GDS in
2 h 13 min, and then ran the sign-off command on it (run lp-1-signoff,
signoff/rxbb_lp.toml) and the own checks (make signoff-1.2-own). Release 1.1
was rebuilt beside it from a clean checkout with an empty build folder by
``make signoff RELEASE=1.1`` (run full-1.1), which gave SIGNOFF PASS on
rxbb-eco with 31 checks passed, its own checks passing, and the figures of
signoff-e1 again (power 33.224 mW, setup +0.048 ns, hold +0.080 ns,
utilization 53.08%).

Flow timing
-----------

The flow's own timing of each stage, from the stage logs, is listed below.

::

    groute  global route  slow setup WNS -0.466 TNS -10.665 hold WNS 0.000   fast hold WNS -0.128
    groute  repair 1      slow setup WNS -0.149 TNS -0.229  hold WNS 0.000   fast hold WNS 0.000
    route   extracted     slow setup WNS -0.352 TNS -1.113  hold WNS -0.050  fast hold WNS -0.088
    eco     repaired      slow setup WNS 0.000  TNS 0.000   hold WNS 0.000   fast hold WNS 0.000
    eco     extracted     slow setup WNS 0.000  TNS 0.000   hold WNS 0.000   fast hold WNS 0.000
    route   DRC violations 0  antenna violations 0  wire length 3365400 um
    eco     delay cells 501  instances 45515  utilization 52.75%

The routed repair ran through the flow's repair_setup (flow/scripts/eco_lp.tcl),
which takes out chained rebuffers. No rebuffer chain is left on the worst
paths of this run.

Power and clock tree
--------------------

Power is the sign-off command's figure of the sustained workload at the
typical corner (power/instances.tsv of each run, summed by cell kind). Clock
buffers are the buffers that drive clock nets, counted in the final database.

=====================  ==================  ==================
Figure                 Release 1.1         Release 1.2 (lp-1)
                       (full-1.1)          (lp-1-signoff)
=====================  ==================  ==================
Flops (mW)             16.05               8.51
Clock buffers (mW)     12.18               7.56
Clock gates (mW)       0.08                0.11
Logic (mW)             2.38                2.20
SRAMs (mW, estimate)   2.52                2.52
Total (mW)             33.22               20.90
Flops                  7,697               7,698
Flops behind a gate    5,403               7,286
Clock gates            38                  52
Clock buffers          1,840 buf_8         1,935 buf_8
Cell area (um2)        986,201             974,632
=====================  ==================  ==================

The goal of at most 26.5 mW is met with 5.6 mW to spare. The SRAM figure
rests on the typical-only SRAM model and is an estimate. The clock tree was
left as in release 1.1 (every buffer a buf_8, the SRAM lead by delay buffers
at the register tree's root), so its drop comes from the gated branches alone.

Sign-off and own checks
-----------------------

The command passed lock, design, size, structure, equiv, crossings, grid,
antenna, bench (16 of 16), placement, parasitics, electrical, corners,
slack, exceptions, constrained, sdc, coverage, power, routing, macros,
gatesim, ir, rtl, lvs, drc (4,885 s), goals (13 of 13, power among them)
and mutants (28 of 30 and 18 of 20, the same four survivors as release
1.1's run full-1.1). Its verdict was SIGNOFF FAIL with 28 checks passed. It
failed record, since the run was not recorded, and these:

* clocks: three clock pins in the first path's result register reach
  226.3 ps of slew at the typical corner against 150 ps
  (u_first_path/result_data[75]), in both modes. The first path's new gate
  drives a leaf that the tree builder left too large.
* frozen: the first start DEF held no cells and could not be read (its
  power grid vias and placement blockages named rules and instances that the
  command does not have). Written again with release 1.1's cells, it reads,
  and then shows the real miss: 191 pins moved and 189 changed their order
  on the top edge, because the release flow places the pins again from the
  new netlist. Release 1.2 must take release 1.1's pins from the start DEF
  in its floorplan stage.

The own checks passed the cell-list audit of every stage and the GDS (no
unlisted master), the scan shift through all nine chains (7,698 flops,
every gate open), the four-state reset on both netlists, the floorplan
check, the final layout and every view. They failed these:

* the four-state reset on the RTL, which Icarus does not compile: the patch
  assigns an enum from a ternary of two enum values in the receive
  sequencer (receive_sequencer.sv, REPORT step), which Icarus rejects
  without an explicit cast.
* the skew check: the port registers on clk_core spread 0.404 ns at the
  slow corner against 0.350 ns, since some of them now sit behind gates.

Not run in lp-1: the flow's timing of the final route with the kit's Liberty, and the hold and
setup comparison by cell library.
