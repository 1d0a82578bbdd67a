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

![Routed layout](runs/route.png)

The routed database above comes from run signoff-1, `make signoff` on a clean
checkout of commit 2bf33bb ("Run record: first full sign-off run"). SRAMs are
grey, standard cells blue, and the profile banks' logic fills the two west
channels between their SRAMs.

## Targets and results

The table compares the specification's targets with the latest measured
figures. The RTL is frozen, with the outline below (the specification,
section 7.1); a later RTL change needs a reason from a report, a review or a
failing test.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells (planned about 31,000, ceiling 62,000) | nearest 31,000 by lane count | 31,726 at first synthesis; 43,819 instances routed, without fill | synth-l32, fd9eb3d; signoff-1, 2bf33bb |
| Lane count | 32 to 96 | 32 | synth-l32, fd9eb3d |
| Search lane-cycles | at most 139,264 | 131,072 (4,096 x 32) | signoff-1, 2bf33bb |
| Search overhead | at most 256 cycles | 106 cycles | signoff-1, 2bf33bb |
| Decision latency | at most 5 cycles, same for every bit | 4 cycles for every bit | signoff-1, 2bf33bb |
| Outline | 2:1 rectangle, 52%, fixed at RTL freeze | 2,664 x 1,332 um die, 52.003% routed (listed miss) | signoff-1, 2bf33bb |
| Setup at slow, func | 0 | -2.038 ns, 38 endpoints on the profile bank registers | signoff-1, 2bf33bb |
| Hold at slow and fast | 0 | -0.012 ns slow, -0.006 ns fast | signoff-1, 2bf33bb |
| Recovery at slow | 0 | -0.768 ns on the reset into the profile bank channels | signoff-1, 2bf33bb |
| Clock pin slew at typical | at most 150 ps | 216 ps at 3 of 7,584 pins | signoff-1, 2bf33bb |
| Port-register arrival | within 300 ps of the mean | met | signoff-1, 2bf33bb |
| Port-register skew, own check | at most 0.35 ns | 0.152 ns slow, 0.068 ns fast | signoff-1, 2bf33bb |
| clk_cfg against clk_core at crossings | within 0.15 ns | +0.245 ns slow (listed miss), +0.086 ns fast | signoff-1, 2bf33bb |
| Scan shift through every chain | every chain | 9 chains, 7,584 flops, pass | signoff-1, 2bf33bb |
| Four-state reset | no control output unknown | pass on RTL, synthesized and final netlist | signoff-1, 2bf33bb |
| Static IR drop | 3% (36 mV) per rail | met | signoff-1, 2bf33bb |
| Layers | signals on Metal1 to Metal5 | met (sign-off routing) | signoff-1, 2bf33bb |
| LVS, equivalence, netlist against RTL | clean | clean | signoff-1, 2bf33bb |
| DRC | clean, no waivers | clean (kit decks on the GDS) | signoff-1, 2bf33bb |
| Unlisted masters | 0 in every netlist, database and GDS | 0 in every stage and the GDS | signoff-1, 2bf33bb |
| Bench on RTL and both netlists | every run passes | 11 of 12 runs pass; drift misses (DR-19) | signoff-1, 2bf33bb |
| Coverage (lines, branches) | at least 90% | 99.05%, 98.29% with drift left out | verification run of section 11, c598d7f |
| Mutants (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 with drift left out | verification run of section 11, c598d7f |

## Status

The design is not signed off. The first full run of `make signoff` took a
clean checkout through every stage to a GDS and ran the whole sign-off
command in both modes at all three corners, then the project's own checks
("Run record: first full sign-off run"). Every miss is listed in
signoff/pending with its figure and cause. The main open items are:

- Setup misses by up to 2.0 ns and recovery by 0.8 ns on paths into the
  registers in the profile bank channels. Their clock and reset arrive
  through routes around the SRAM stacks that the tree and the repairs,
  which work on placement estimates, do not see; hold repair then put delay
  cells on those paths. The fix is a clock and reset branch for each channel
  that enters at its mouth, built before the tree.
- Slew and capacitance misses on the same nets.
- DR-16 (no frame marker for the timestamp and the first payload bit) and
  DR-19 (two +40 ppm frames of the drift run miss the leading edge) are open
  in the design review. While the drift run fails, the coverage and mutant
  checks cannot be judged; their figures with drift left out are above.
- DR-13 stays open: the loop keeps the timestamp within one window at 13 of
  14 acquisition starts at -40 ppm in the model.
- The correlator is placed as one mass, not as the U-shaped ring of the
  floorplan.

## Required tools

The sign-off command `signoff` judges the project and must be on PATH. Only
its SIGNOFF PASS counts as signed off. The flow also needs yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3, and the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`.

## Test command

```
make ci
```

It runs `signoff run signoff/rxbb.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks and the cell-list audit,
`signoff run --early` on the placed database, and the floorplan check with its
deliberately broken input. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds every stage from a clean checkout to the GDS and the
hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC under
build/rxbb/views), runs the sign-off command, and then the project's own
checks: the cell-list audit of every stage, the final layout (utilization,
outline, macros, pins, hold delay cells), the scan shift through every chain,
the four-state reset simulation and the clock skew and insertion delay, each
with a self-test on a broken input. `RECORD=--record` renews runs/signoff.csv.
It took two and a half hours on eight threads (run signoff-1), 78 minutes of
them in DRC.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, tests/cases/ | self-checking testbench, its generated case files and the checks' broken inputs |
| model/ | reference model and the case generator |
| constraints/ | SDC for the func and shift modes |
| flow/ | the Tcl flow: common procedures, block settings, one script per stage, the checks' make rules |
| scripts/ | approved cell list and the cell-list audit |
| checks/ | floorplan, final layout, scan shift, four-state reset and clock skew checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table, run records, layout pictures and report excerpts |
