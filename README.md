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

## Release 1.4

![Release 1.4 routed, without fill; spare cells in red](runs/rst_route.png)

The picture is release 1.4's final database from run rst-2 (the flow of
commit 2b221dc), drawn without fill by flow/scripts/spare_image.py (`make
spare-image SPARE_BUILD=build/rxbb_rst`): SRAMs grey, standard cells blue, the
43 spare clusters red.

Release 1.4 is the tape-out base. It is release 1.3 with a reset patch of the
RTL (rst/rtl.patch, applied after release 1.2's power patch into
build/rst_src), built again by release 1.3's flow in build/rxbb_rst on the same
outline, pins, floorplan and spare plan, and a drop-in replacement for it
(integration notes, section 15). Its ports behave exactly as release 1.3's in
simulation without delays.

Reset assertion is timed. A flop clears through its RESET_B to Q arc, after
the synchronizer's edge and a reset tree about one clk_core period deep, and
OpenSTA times that arc only when its clear arcs are enabled. Release 1.4's
flow enables them in every session that reads the func constraints, with the
exceptions of flow/rxbb_rst (two cycles for a clear inside its own domain),
and the project's reset assertion report (checks/reset_assertion.tcl, `make
check-reset-assertion`) lists the worst path from each synchronizer through
the cleared flops into the other clock, the SRAM pins and the ports, in both
modes at slow and fast. Where a clear would reach the other side without
margin, what that side sees changes on a clock edge instead (specification,
section 5.2):

- every SRAM enable is ANDed with the core synchronizer output;
- dec_valid, tx_trigger, rpt_valid and adc_phase are ANDed with it;
- the configuration fields that the core reads through deep logic reach it
  through multiplexers that select their reset values while the configuration
  synchronizer output is low;
- all three are open in shift mode.

The sign-off command leaves the clear arcs out of its timing (its timing
script enables recovery, removal and gated-clock checks only; still so with
signoff 1.6d in run full-1.4-sig), so reset assertion stands as an open item in signoff/pending under a key of the
project's own, with the report's figure, whose reason starts with "tool:".
The report is the check that stands in for it.

The sizing stage of release 1.3 (flow/scripts/size_spare.tcl) is used as it
was: each buf_1 over 0.4 ns on the routed extraction at slow is sized up
unless that takes the block's worst setup or hold slack below zero, or below
its value before where that was already negative; each signal net over 0.9 ns
gets a buf_4 at its driver; and a weak buffer's new size whose rerouted net
breaks an antenna rule is taken back. Release 1.4 adds one step with its own
setting (flow/rxbb_rst/size.tcl): each SRAM output loaded with more than 48 fF
on the extraction gets a buf_4 beside the pin.

Signed off: `make signoff-1.4 RECORD=--record` on run rst-2
(rst-2-sig) ended with SIGNOFF PASS, 30 checks passed, DRC with 862 of
the kit's KLayout rules among them, and every own check passed on the same
database, the reset assertion report in both modes at slow and fast among
them. The release run release-1.4 (`signoff run signoff/rxbb_rst.toml
--release` on the same database, after the record of rst-2-sig was
committed in 6a47d5d) ended with SIGNOFF PASS, 31 checks passed, the lock
and the record included; its DRC left out the kit's extra rules, as the
command does above 10,000 cells, and the pending row of the project's own
did not stop it. `make signoff` on a clean clone of commit f605190 with an
empty build folder and an empty HOME (run full-1.4) built every stage to the
GDS in about 1 h 32 min at eight threads, with a final DEF, netlist and
sizing database byte for byte those of rst-2; its sign-off part was stopped
unread. `make signoff` run again in that clone with a new empty HOME (run
full-1.4-sig, signoff 1.6d; every stage was up to date, so only the sign-off
part ran, in about 34 min) ended with SIGNOFF PASS, 30 checks passed, the
record included (the lock is N/A there, as the clone has no lock beside it),
and every own check passed, with rst-2-sig's figures. The records are "Run
record: release 1.4, reset assertion timed and gated" and the run table.

The first sign-off of this flow (rst-1-sig, on run rst-1, commit
66d2664) ended SIGNOFF FAIL on electrical alone: the code table's A_DOUT[62]
drove a placement buffer 232 um away, 69.12 fF against the SRAM view's
64 fF. The sizing stage's SRAM step above comes from it, and only the
sizing stage, fill and GDS were run again.

The table gives every target of the specification (sections 10 and 7.6)
with release 1.4's measured figure and its run, and release 1.3's beside it.

| Target | Limit | Release 1.4 | Release 1.3 | Run |
|---|---|---|---|---|
| clk_core, func | 8.333 ns; setup at slow, hold at slow and fast | setup +0.361 ns, hold +0.040 ns (the sign-off's cell Liberty); setup +0.145 ns at slow, hold +0.007 ns at fast with the kit's (flow) | +0.323 / +0.038 ns; flow +0.103 / +0.008 ns | rst-2-sig, rst-2 |
| clk_cfg, func; both clocks, shift | 16.667 ns (16.666 ns); 40 ns | met in both modes at every corner (39 of 39 slack items) | met | rst-2-sig |
| Reset assertion (the project's report) | section 5.2, both modes, slow and fast | met: into clk_core +0.891 ns, into clk_cfg +0.921 ns, inside a domain +0.723 ns (two cycles), SRAM enables +1.270 ns, gated ports +2.239 ns at slow; hold +0.414 ns at fast | missed at slow: SRAM pins -4.416 ns, clk_cfg -1.350 ns, ports -1.263 ns, clk_core -1.118 ns, inside a domain -0.902 ns | rst-2, before-1.3 |
| Uncertainty, derates, reset ports, port budgets, clock and other ports | the specification's section 10 | applied by the locked constraints; met | met | rst-2-sig |
| Outline | 2:1, 2,664 x 1,332 um die from RTL freeze | outline, pins, pin order and ports of release 1.2 kept | kept | rst-2-sig (frozen), rst-2 (own layout check) |
| Clock trees | section 5.1 | clock pins and port registers met; clk_cfg against clk_core at the crossings -0.032 ns slow, +0.049 ns fast (limit 0.15); port registers spread 0.274 ns (clk_core), 0.211 ns (clk_cfg) at slow | +0.010 / +0.060 ns; 0.295 / 0.202 ns | rst-2-sig (clocks), rst-2 (own skew check) |
| Cells | at most 62,000, reported against 31,000 | 36,512 synthesized; 46,651 instances without fill | 36,409; 46,803 | rst-2-sig, rst-2 |
| Layers | signals Metal1 to Metal5, supply up to TopMetal1 | met | met | rst-2-sig (routing) |
| Static IR drop | 3% (36 mV) on each rail at typ | VDD 1.67 mV (0.14%), VSS 0.50 mV | 1.70 / 0.56 mV | rst-2-sig |
| Decision latency, search span and overhead | at most 5 cycles, 139,264 lane-cycles, 256 cycles; 4, 4,096 x 32 and 106 as released | 4 cycles, 131,072, 106 cycles | the same | rst-2-sig |
| Cell list | no unlisted master in any netlist or the GDS | 0 unlisted at every stage and in the GDS, spares included | 0 | rst-2 (make rst-audit) |
| DRC and LVS | clean, without waivers | clean (862 rules), LVS matched | clean | rst-2-sig |
| Signal transition | at most 1.0 ns on every net, both modes | met; worst 0.884 ns at slow on the flow's extraction; 1 of 3,002 buf_1 over 0.4 ns | 0.916 ns; 3 of 3,111 | rst-2-sig, rst-2 (make transition-report) |
| Power in the frame | at most 39.31 mW | 37.55 mW | 37.92 mW | rst-2-sig |
| Utilization | at most 53.5%, spares included | 53.37% | 53.44% | rst-2-sig, rst-2 |
| Spare cells | the clusters of section 7.6 | 903 spares and 258 tie cells in 43 clusters, all as placed in the final database and the GDS | the same | rst-2 (make rst-spare-report) |
| Bench, coverage, mutants | as released | 16 of 16 bench items, coverage 99.2% lines and 98.3% branches, mutants 27 of 30 and 18 of 20 | 16 of 16; 99.2% / 98.3%; 28 of 30 and 18 of 20 | rst-2-sig |

`make rst-release` builds release 1.4, `make check-reset-assertion` runs the
reset assertion report on it (on another database with `RESET_ODB`,
`RESET_SPEF` and `RESET_FUNC_SDC`), and `make check-reset-assertion-selftest`
shows it failing on release 1.3's routed database. `make rst-formal` runs the
proof of the new survivor below. `make rst-views` and `make rst-check-views`
write and read back the hand-off views, `make rst-integration-tables RUN=name`
refills section 15 of the integration notes, and `make rst-spare-report`
checks the spare cells as for release 1.3.

The scripts of release 1.1's ECO (flow/eco.mk) and release 1.3's metal-only
reach trial (flow/spare_reach.mk) are not used by release 1.4's layout. They
stay in the tree outside `make signoff` and CI, and run as released at commit
fc6d04b (`make signoff RELEASE=1.1`, `make spare-reach-trial`).

What is open for release 1.4:

- The sign-off command times no clear arc, so reset assertion is the
  project's own figure (signoff/pending, a row under a key of the project's
  own whose reason starts with "tool:"). The report reads the flow's
  exceptions, whose two-cycle rule inside a domain and false paths at the
  gated SRAM pins, ports and configuration fields rest on the arguments of
  the specification, section 5.2, and on the recovery check; no proof tool
  or bench checks them.
- The reset patch is not visible at the ports in simulation without delays,
  so it has no port-level test that fails before it. Gate-level simulation
  with delays was not run.
- Mutant 31 of the command's draw on the patched RTL (pending_down_q of the
  profile accumulator held at 0) survives every bench, as do 25, 30, 101
  and 105. No slip ever waits for its boundary, so it changes no output:
  `make rst-formal` proves that from reset with every input free (run
  rst-formal-1), and its check task shows the same assertions unproved on a
  copy whose boundary comes a cycle early. The command still counts it.
- Inside the core domain the worst clear against two cycles is +0.723 ns at
  a clock gate enable (u_correlator_bank/u_bank_gate); release 1.3 missed
  that rule at clock gate enables by up to 0.902 ns. The rule holds only
  while recovery is met.
- The sizing stage's guards still let a positive setup or hold slack shrink
  to zero; fast hold with the kit's Liberty is +0.007 ns. The worst
  transition is 0.884 ns and one buf_1 is over 0.4 ns. Utilization is
  53.37% against 53.5%.
- The power over the whole run was not measured for release 1.4.
- A gap in the interface specification, found while a scratch bench of a
  configuration reset was written and not kept: what happens to a status
  event that falls while the configuration domain is in reset.
- As for release 1.3: the reach trial covers frozen, equivalence, DRC and
  LVS only; DR-51 and DR-59 stay open; the command may count each flop's
  clock-pin power table twice; the release run's DRC leaves out the kit's
  extra rules and neither run checks density.

## Release history

The earlier releases, 1.0 to 1.3, their targets, runs and open items are
described in the Solofrana-RXBB Release History (doc/release_history.rst).

## Building each release

`make signoff` signs off one release from a clean checkout: release 1.4 by
default, and `make signoff RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1` or
`RELEASE=1.0` an earlier one. Each builds only what it needs. Release 1.0 builds its stages to
the GDS, release 1.1 builds release 1.0's stages to its final database (not
its GDS or views) and then the ECO, and release 1.2 builds its own stages from
its patched RTL in build/rxbb_lp. Release 1.3 builds its own stages in
build/rxbb_spare from release 1.2's patched RTL (`make spare-release`), and
release 1.4 in build/rxbb_rst from that RTL with the reset patch (`make
rst-release`). The
sign-off command then runs beside the hand-off views and the project's own
checks, since it reads only the GDS, the database and the netlist. The views
go under build/rxbb/views, build/rxbb_eco/views, build/rxbb_lp/views,
build/rxbb_spare/views or build/rxbb_rst/views (GDS, LEF abstract, netlist and power netlist, and for
each corner a Liberty model, its parasitics and the mean clock arrival beside
it, with the SDC of each mode). The own checks are the cell-list audit of every
stage, the final layout (utilization, outline, macros, pins, hold delay cells),
the scan shift through every chain, the four-state reset simulation, the clock
skew and insertion delay, and the reading of every view in the integrator's
tools, with a self-test on a broken input for release 1.0's, and for release
1.4 also the spare-cell report and the reset assertion report in both modes
at slow and fast. A failure does
not stop the other checks, and the target fails at the end. `RECORD=--record`
renews runs/signoff.csv. Release 1.0 alone took about four hours on eight
threads (signoff-6 built every stage from an empty folder in 2.5 hours to the
views and spent 95 minutes in the command's DRC).

The flow's stages are synthesis, floorplan, scan replacement, power grid,
placement, scan stitching, clock tree, global route (with repair on the
route's parasitics), detailed route, an ECO on the routed database (the
clk_cfg root trim, the reset trees' sizing, buffers at SRAM pins near their
limits, the split of clock buffers over the fanout limit and the last timing
repairs on the extraction, then a new route, extracted again in a session of
its own), fill and the GDS stream. Each saves its database under build/rxbb and
reruns only when the content of its inputs changes. `make place
PLACE_REGIONS=ring` places the correlator as the ring that the plan drew,
which was tried and not kept ("Run record: correlator ring floorplan at
placement").

## Required tools

The sign-off command `signoff` judges the project and must be on PATH. Only
its SIGNOFF PASS counts as signed off. The flow also needs yosys (with
read_slang), OpenROAD with OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout, GNU make and Python 3, and the IHP SG13G2 kit under
`$PDK_ROOT/ihp-sg13g2`. The mutant proofs and the equivalence proofs of
release 1.2 (`make lp-formal`, `make lp-equivalence`) and release 1.4's
mutant proof (`make rst-formal`) need SymbiYosys (`sby`) with Yices.

## Test command

```
make ci
```

It runs `signoff run signoff/rxbb.toml --only lock,design,bench,coverage,mutants`
(release 1.0's RTL), the same checks but lock on the patched copy of release
1.1 (`signoff run signoff/rxbb_eco.toml`) and on the released RTL, release
1.4's patched copy (`signoff run signoff/rxbb_rst.toml`), the timing loop's
unit bench with its self-test on the former timing of DR-25 (`make check-loop
check-loop-selftest`), the flow through placement with its checks and the
cell-list audit, `signoff run --early` on the placed database, the floorplan
check with its deliberately broken input, and release 1.4's flow through
placement, spares included, with `signoff run signoff/rxbb_rst.toml --early` on
its placed database. The function checks run in one lane and the flow's checks
in another, side by side (two make jobs). `.ci/run` installs what it needs and
calls it; on a clean clone of commit 66d2664 with an empty HOME it passed in
862 seconds (run ci-14), with release 1.4's flow at eight threads running on
the same machine.

## Hand-off

`make views` writes the views from the final database, and `make check-views`
reads each one back as a chip would: the GDS in KLayout against the LEF, the LEF
in OpenROAD with the kit's technology LEF, each Liberty model in OpenSTA inside a
wrapper that applies the port budgets, the netlist in OpenSTA with each corner's
parasitics and each mode's SDC, and the power netlist in Yosys. It takes about
two minutes. `make check-views-selftest` shows the checks rejecting a copy with a
moved pin, a missing arc and a missing file. `make integration-tables RUN=name`
refills the measured tables of the integration notes from that run's views,
view checks and sign-off outputs. The views are made with the kit's cell
Liberty, as the flow is, while the sign-off command reads its own copy of an
earlier revision of the cell libraries; the kit's gives up to 0.24 ns less
slack at the ports (the integration notes, section 5).

For release 1.1, `make eco-views` writes the same set under
build/rxbb_eco/views from the ECO's final database, `make eco-check-views`
reads them back in the same way, and `make eco-integration-tables RUN=name`
refills the measured tables of release 1.1 in the integration notes, section
12 (from run signoff-e1).

Releases 1.2, 1.3 and 1.4 write and read back the same set with `make
lp-views` and `make lp-check-views` (build/rxbb_lp/views), `make spare-views`
and `make spare-check-views` (build/rxbb_spare/views) and `make rst-views` and
`make rst-check-views` (build/rxbb_rst/views), and `make
lp-integration-tables`, `make spare-integration-tables` and `make
rst-integration-tables` refill sections 13, 14 and 15 of the integration
notes.

## Cell list

`python3 scripts/approved_cells.py --out DIR` writes the approved list
(approved.txt) and the removed cells (removed.txt) from the kit's Liberty files.
`python3 scripts/audit_cells.py --approved DIR/approved.txt --macro 'RM_IHPSG13_*'
FILE` audits a netlist, an OpenROAD database or a GDS (with `--top NAME`) and
prints each master with its count, marking every master not on the list as
UNLISTED and exiting 1 when there is one. `make audit` runs it on every stage and
the GDS.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, tests/cases/ | self-checking testbench, its generated case files and the checks' broken inputs |
| eco/ | release 1.1 patches of the RTL, model and bench, the RTL file list, the patched copy's main bench runs and the new case files |
| lp/ | release 1.2's power patch of the RTL, its RTL file list, the word gate's bench (lp/tb) and the proofs of the surviving mutants (lp/formal) |
| spare/ | release 1.3's transition limit SDC |
| rst/ | release 1.4's reset patch of the RTL and the proof of mutant 31 (rst/formal) |
| tests/ | also the timing loop's unit bench, its make rules and the former loop timing as a patch |
| model/ | reference model and the case generator |
| constraints/ | SDC for the func and shift modes |
| flow/ | the Tcl flow: common procedures, block settings (flow/rxbb_lp for release 1.2, flow/rxbb_spare for release 1.3 with its generated spare plan, flow/rxbb_rst for release 1.4 with its reset assertion exceptions), one script per stage with release 1.2's copies (*_lp.tcl) and release 1.3's (*_spare.tcl, spares.tcl, transitions.tcl), the metal-only reach trial (reach_trial.tcl), the layout pictures, the checks' and the views' make rules |
| scripts/ | approved cell list, the cell-list audit, the patched copy of release 1.1, the ECO's cone compare and its frozen-placement list, release 1.3's spare plan generator |
| checks/ | floorplan, final layout, scan shift, four-state reset, clock skew and hand-off view checks, release 1.3's spare-cell report, release 1.4's reset assertion report, the tables of the integration notes and the power tables of the specification (per unit, and by part for release 1.3) |
| signoff/ | sign-off configurations of releases 1.0, 1.1, 1.2, 1.3 and 1.4, the power-only configurations of the frame-window and whole-run figures, the reach trial's configuration, the ECO's frozen placement, the start DEFs of releases 1.2 and 1.3, locked limits, pending items |
| doc/ | specification, interface, integration notes, review table, release history |
| runs/ | run table, run records, layout pictures and report excerpts |
