# Solofrana-RXBB receive baseband

rxbb is the 802.15.4z LRP receive baseband of a UWB secure-ranging
transceiver, implemented in IHP SG13G2 at 120 MHz on a yield-approved subset
of the standard cell library. It averages the preamble into a 2,048-bin energy
profile held in four two-port SRAMs, correlates the profile once with a
32-lane shared-coefficient correlator, finds the first path behind the peak
and logs a 40-bit timestamp, tracks the pulse phase for the ADC, and decides
the payload bits with a fixed latency of four clk_core cycles. An AXI4-Lite
slave on clk_cfg gives the registers and a window on all eight SRAMs, and
reports leave on a 64-bit valid/ready stream.

![Placed layout](runs/place.png)

The placed layout above comes from run place-5 ("Run record: trial placement"), commit
b5dfb4b. SRAMs are grey, standard cells blue.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Figures marked "placed" come from the placed database with ideal
clocks and placement parasitics, so they are not sign-off figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells (planned about 31,000, ceiling 62,000) | nearest 31,000 by lane count | 31,726 at first synthesis, 33,823 now | synth-l32, fd9eb3d; place-5, b5dfb4b |
| Lane count | 32 to 96 | 32 | synth-l32, fd9eb3d |
| Search lane-cycles | at most 139,264 | 131,072 (4,096 x 32) | bench workload, b5dfb4b |
| Search overhead | at most 256 cycles | 106 cycles | bench workload, b5dfb4b |
| Decision latency | at most 5 cycles, same for every bit | 4 cycles for every bit | bench workload, b5dfb4b |
| Setup at slow, func, placed | WNS no worse than -0.42 ns | -0.059 ns (5 endpoints in the slicer) | place-5, b5dfb4b |
| Utilization | 52% at the final database | 50.39% placed, before the clock tree | place-5, b5dfb4b |
| Outline | 2:1 rectangle | 2,630 x 1,315 um die (first floorplan, not yet re-derived) | place-5, b5dfb4b |
| Unlisted masters | 0 in every netlist, database and GDS | 0 in the netlist and every database up to placement | place-5, b5dfb4b |
| Bench on the RTL | every run passes | 11 of 11 runs pass | ci-1, dbb96b3 |
| Coverage (lines, branches) | at least 90% | 99.0%, 98.3% | signoff --only coverage, dbb96b3 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | ci-1, dbb96b3 |
| Hold at fast, routed timing, IR drop, DRC, LVS | see the specification | not yet run | |

## Status

The design is not signed off. The RTL, the reference model, the testbench,
the constraints for both modes and the flow through placement are in place.
What is open is listed in signoff/pending and below.

- Scan stitching and the clock tree have run once ("Run record: first pass
  of scan, clock tree and route"): nine chains, the SRAM clocks leading by
  0.42 to 0.58 ns at the fast corner, hold met and setup -0.30 ns after the
  tree. Routing stopped at global route, so there is no routed database, no
  GDS and no whole sign-off run. Routed timing, IR drop, DRC, LVS, gate-level
  simulation and equivalence are therefore open.
- Placed setup misses by 59 ps on five slicer endpoints, which timing repair
  after the clock tree is expected to recover.
- The project's own scan shift simulation, four-state reset simulation and
  skew and insertion-delay checks have not been written yet.
- The correlator is placed as one mass, not as the U-shaped ring of the
  floorplan, and the outline is the first floorplan's, to be re-derived
  from the measured area at RTL freeze.
- Seven mutants survive (the bars are met); each still needs a better test.
- The timing loop keeps the timestamp within one window of the true edge at
  13 of 14 acquisition starts at -40 ppm in the reference model. The miss is
  the latest start, where the pulse has drifted furthest before the loop
  starts.

## Required tools

The sign-off command `signoff` judges the project and must be on PATH. Only
its SIGNOFF PASS counts as signed off. The flow also needs yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3, and the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`.

## Test command

```
make ci
```

It runs `signoff run signoff/rxbb.toml --only lock,design,bench,mutants`, the
flow through placement with its checks and the cell-list audit,
`signoff run --early` on the placed database, and the floorplan check with its
deliberately broken input. `.ci/run` installs what it needs and calls it. On
a clean clone with an empty HOME it passed in 15.4 minutes (run ci-1).

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, tests/cases/ | self-checking testbench and its generated case files |
| model/ | reference model and the case generator |
| constraints/ | SDC for the func and shift modes |
| flow/ | the Tcl flow: common procedures, block settings, one script per stage |
| scripts/ | approved cell list and the cell-list audit |
| checks/ | floorplan and scan check, with its broken input |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run records, layout picture and report excerpts |
