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

## Release 1.3

![Release 1.3 routed, without fill; spare cells in red](runs/spare_route.png)

The picture is release 1.3's final database from run spare-3 (the flow of
commit c9fd3fe), drawn without fill by flow/scripts/spare_image.py (`make
spare-image`): SRAMs grey, standard cells blue, the 43 spare clusters red.

Release 1.3 is the tape-out base. It is release 1.2's function exactly (no
RTL change: the same patched copy under build/lp_src), built again by the
release flow in build/rxbb_spare on release 1.2's outline, floorplan and
pins, and a drop-in replacement for it (integration notes, section 14). It
adds three things:

- 903 spare cells in 43 clusters of 21, each cluster with six tie cells of
  its own, placed denser where the logic is, fixed and dont_touch from
  placement on, so that a later fix can be made in the metal layers alone
  (specification, section 7.6; design review DR-56 to DR-64).
- A signal transition bar of 1.0 ns in the sign-off (spare/rxbb_max_transition.sdc
  in both modes, `timing.max_slew_ns = 1.0`), met by construction: the weak
  buf_1 that release 1.2's placement repair left are sized where they are
  made, and the routed sizing stage buffers every net over 0.9 ns on the
  extraction.
- Power in the frame window: the sign-off's power check averages the
  workload run from the bench's workload_start_ns to workload_end_ns, the
  power that the chip sees while the block receives (specification,
  section 6.4).

Release 1.3 takes release 1.2's stages and copies of three more, chosen in
flow/spare.mk (release 1.2's and the earlier releases' stages and stamps are
unchanged):

1. Placement (flow/scripts/place_spare.tcl) creates the clusters of the
   generated plan (flow/rxbb_spare/spare_plan.tcl, from scripts/spare_plan.py
   and `make spare-plan`) after global placement, ahead of repair and
   legalization (flow/scripts/spares.tcl), and after the design repairs
   sizes each buf_1 over 0.3 ns on the placement estimate up to buf_2 or
   buf_4 (flow/scripts/transitions.tcl).
2. The clock stage (flow/scripts/cts_spare.tcl, flow/rxbb_spare/clock.tcl)
   leaves the spares out of the channel mouths' clock buffering, sizes the
   stitching's weak buffers the same way, and keeps power recovery from
   sizing any buffer down to buf_1.
3. The sizing stage (flow/scripts/size_spare.tcl) adds to release 1.2's
   setup sizing: each buf_1 over 0.4 ns on the routed extraction at slow is
   sized up where no setup or hold figure worsens; each signal net over
   0.9 ns there gets a buf_4 at its driver; and a weak buffer's new size
   whose rerouted net breaks an antenna rule is taken back.

Signed off: `signoff run signoff/rxbb_spare.toml --record` on run spare-3
(signoff-s3) ended with SIGNOFF PASS, 30 checks passed, DRC with 862 of
the kit's KLayout rules among them, and every own check passed on the same
database. The release run release-1.3 (`signoff run signoff/rxbb_spare.toml --release` on the same database, after the record of signoff-s3 was committed in 1452490) ended with SIGNOFF PASS, 31 checks passed, the lock and the record included; its DRC left out the kit's extra rules, as the command does above 10,000 cells. `make signoff` then ran in one go on a clean clone of commit 1452490 with an empty build folder and an empty HOME (run full-1.3b, 1 h 51 min at eight threads): SIGNOFF PASS on rxbb-spare with 30 checks passed (the lock not applicable outside the project's folder), every own check passing, and a final netlist and DEF byte for byte those of spare-3. The records are "Run record: release 1.3, spare
cells, transition bar, frame power" and the run table.

The first clean build of this flow (run full-1.3, on commit 9f69754) ended
SIGNOFF FAIL on three checks: one antenna violation that the sizing stage's
rerouting of a weak buffer's net left (ratio 238.55 against 200), 49 pins
over the new 1.0 ns bar (the worst 1.599 ns behind a mux4_1 driving a long
wire), and the record, which had no row yet. The sizing stage's two
additions above come from it; the other 27 checks, the goals and every own
check passed on it.

The table gives every target of the specification (sections 10 and 7.6)
with release 1.3's measured figure and its run.

| Target | Limit | Release 1.3 | Run |
|---|---|---|---|
| clk_core, func | 8.333 ns; setup at slow, hold at slow and fast | setup +0.323 ns, hold +0.038 ns (the sign-off's cell Liberty); setup +0.103 ns at slow, hold +0.008 ns at fast with the kit's (flow) | signoff-s3, spare-3 |
| clk_cfg, func; both clocks, shift | 16.667 ns (16.666 ns); 40 ns | met in both modes at every corner (39 of 39 slack items) | signoff-s3 |
| Uncertainty, derates, reset ports, port budgets, clock and other ports | the specification's section 10 | applied by the locked constraints; met | signoff-s3 |
| Outline | 2:1, 2,664 x 1,332 um die from RTL freeze | 2,664.00 x 1,332.00 um, ratio 2.0000; outline, pins, pin order and ports of release 1.2 kept | spare-3 (own floorplan check), signoff-s3 (frozen) |
| Clock trees | section 5.1 | clock pins and port registers met; clk_cfg against clk_core at the crossings +0.010 ns slow, +0.060 ns fast (limit 0.15); port registers spread 0.295 ns (clk_core), 0.202 ns (clk_cfg) at slow | signoff-s3 (clocks), spare-3 (own skew check) |
| Cells | at most 62,000, reported against 31,000 | 36,409 synthesized; 46,803 instances without fill | signoff-s3, spare-3 |
| Layers | signals Metal1 to Metal5, supply up to TopMetal1 | met | signoff-s3 (routing), spare-3 |
| Static IR drop | 3% (36 mV) on each rail at typ | VDD 1.70 mV (0.14%), VSS 0.56 mV | signoff-s3 |
| Decision latency | at most 5 cycles; 4 as released | 4 cycles for every bit | signoff-s3 |
| Search lane-cycles, span | at most 139,264; 4,096 cycles as released | 131,072 (4,096 x 32) | signoff-s3 |
| Search overhead | at most 256; 106 as released | 106 cycles | signoff-s3 |
| Cell list | no unlisted master in any netlist or the GDS | 0 unlisted at every stage and in the GDS, spares included | spare-3 (make spare-audit) |
| DRC and LVS | clean, without waivers | clean (862 rules), LVS matched | signoff-s3 |
| Frozen layout | outline, pins, pin order and ports of release 1.2 | kept | signoff-s3 |
| Signal transition | at most 1.0 ns on every net, both modes | met; worst 0.916 ns at slow on the flow's extraction; 3 of 3,111 buf_1 over 0.4 ns (release 1.2: 1.498 ns, 1,022 of 6,362) | signoff-s3, spare-3 (make transition-report) |
| Power in the frame | at most 39.31 mW (release 1.2's 37.80 mW and 4%) | 37.92 mW; over the whole run 21.31 mW (release 1.2: 21.21 mW) | signoff-s3, whole-1.3 |
| Utilization | at most 53.5%, spares included | 53.44% | signoff-s3, spare-3 |
| Spare cells | the clusters of section 7.6, in place, tied, in no chain and on no clock | 903 spares and 258 tie cells in 43 clusters, all as placed in the final database and the GDS; reach 219 to 237 um by kind | spare-3 (make spare-report) |
| Bench, coverage, mutants | as released | 16 of 16 bench items, coverage 99.2% lines and 98.3% branches, mutants 28 of 30 and 18 of 20 | signoff-s3 |

The before-and-after tables against release 1.2 (power by part in the frame
and over the whole run, spares by kind, weak buffers and worst transition,
insertion delay, cell area, utilization, setup and hold by each cell
library) are in "Run record: release 1.3, spare cells, transition bar,
frame power".

`make spare-report` writes the spare-cell report (checks/spare_report.py:
spares by kind and cluster, each tie, the reach of each kind, and every
spare of the plan in the placement database, the final database and the GDS
unchanged), and `make spare-report-selftest` shows it failing on a moved,
resized and removed spare, a spare input on a logic net, a tie net with a
logic load, a GDS with a spare moved and one removed, and a missing GDS.
`make spare-reach-trial` and `make spare-reach-signoff` run the metal-only
reach trial on a copy of the final database (never released).
`make spare-views` and `make spare-check-views` write and read back the
hand-off views, and `make spare-integration-tables RUN=name` refills
section 14 of the integration notes.

What is open for release 1.3:

- Three buf_1 are still slower than 0.4 ns at slow on the final
  extraction, after the sizing stage's reroute, and the worst signal
  transition is 0.916 ns, over the stage's 0.9 ns target and under the
  1.0 ns bar: the transition check of the stage reads the extraction
  before its own reroute, and nothing checks the target again after it.
- The sizing stage's transition buffers are inserted without a setup or
  hold guard (the final timing is read after them: setup +0.103 ns and
  hold +0.008 ns at fast with the kit's Liberty); hold at fast is 0.024 ns
  less than release 1.2's.
- An antenna violation left on a rerouted net is mended only where it lies
  on a weak buffer that the stage sized (its size is taken back). One on a
  transition buffer's or a setup size's net would stay, and the stage
  reports it without stopping; the sign-off's antenna check then fails.
- Utilization is 53.44% against 53.5%: 0.06 points, about 2,000 um2, are
  left. A metal-only change adds no cell; a change in the base layers has
  little room.
- clk_core's port registers spread 0.295 ns at slow by the own check
  (release 1.2: 0.207 ns), within the 0.35 ns limit.
- The reach trial is a trial on a copy: the metal-only change flow itself
  (a make stage that takes a netlist change onto the spares) is the next
  job. The trial (run reach-1) passed the command's frozen (base
  layers kept), equivalence, DRC and LVS checks (reach-1-sig); the
  command's antenna, timing and other checks were not run on it, and no
  antenna diode may be added by a metal-only change.
- DR-59: cluster c09 lies in a window at the 99th percentile of routing
  occupancy on release 1.2's route; the reach trial's north-west net went
  through c09 and routed clean, which shows one free route there, not
  that every fix will find one.
- As for release 1.2: the four surviving mutants (25, 30, 101, 105) stay
  survivors in the command's count and are proved equivalent by `make
  lp-formal`; the equivalence proofs of the power patch hold in
  functional mode only; DR-51 stays open; the command may count each
  flop's unconditional clock-pin power table twice; the release run's DRC
  leaves out the kit's extra rules and neither run checks density.
- DR-52 is closed: the frame-window figures of releases 1.1 and 1.2 are in
  the specification, section 6.4 (runs frame-1.1 and frame-1.2).

## Release history

The earlier releases, their targets, runs and open items are described in
the Solofrana-RXBB Release History (doc/release_history.rst).

## Building each release

`make signoff` signs off one release from a clean checkout: release 1.3 by
default, and `make signoff RELEASE=1.2`, `RELEASE=1.1` or `RELEASE=1.0` an
earlier one. Each builds only what it needs. Release 1.0 builds its stages to
the GDS, release 1.1 builds release 1.0's stages to its final database (not
its GDS or views) and then the ECO, and release 1.2 builds its own stages from
its patched RTL in build/rxbb_lp. Release 1.3 builds its own stages in
build/rxbb_spare from release 1.2's patched RTL (`make spare-release`). The
sign-off command then runs beside the hand-off views and the project's own
checks, since it reads only the GDS, the database and the netlist. The views
go under build/rxbb/views, build/rxbb_eco/views, build/rxbb_lp/views or
build/rxbb_spare/views (GDS, LEF abstract, netlist and power netlist, and for
each corner a Liberty model, its parasitics and the mean clock arrival beside
it, with the SDC of each mode). The own checks are the cell-list audit of every
stage, the final layout (utilization, outline, macros, pins, hold delay cells),
the scan shift through every chain, the four-state reset simulation, the clock
skew and insertion delay, and the reading of every view in the integrator's
tools, with a self-test on a broken input for release 1.0's. A failure does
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
release 1.2 (`make lp-formal`, `make lp-equivalence`)
need SymbiYosys (`sby`) with Yices.

## Test command

```
make ci
```

It runs `signoff run signoff/rxbb.toml --only lock,design,bench,coverage,mutants`,
the same checks but lock on the patched copy of release 1.1
(`signoff run signoff/rxbb_eco.toml`), the timing loop's unit bench with its
self-test on the former timing of DR-25 (`make check-loop
check-loop-selftest`), the flow through placement with its checks and the
cell-list audit, `signoff run --early` on the placed database, the
floorplan check with its deliberately broken input, and release 1.3's flow
through placement, spares included, with `signoff run
signoff/rxbb_spare.toml --early` on its placed database. The function checks run
in one lane and the flow's checks in another, side by side (two make jobs).
`.ci/run` installs what it needs and calls it; on a clean clone with an empty
HOME it passed in 590 seconds (run ci-13, on commit e98ea58, with release 1.3's flow through placement).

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

Releases 1.2 and 1.3 write and read back the same set with `make lp-views`
and `make lp-check-views` (build/rxbb_lp/views) and `make spare-views` and
`make spare-check-views` (build/rxbb_spare/views), and `make
lp-integration-tables` and `make spare-integration-tables` refill sections 13
and 14 of the integration notes.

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
| tests/ | also the timing loop's unit bench, its make rules and the former loop timing as a patch |
| model/ | reference model and the case generator |
| constraints/ | SDC for the func and shift modes |
| flow/ | the Tcl flow: common procedures, block settings (flow/rxbb_lp for release 1.2, flow/rxbb_spare for release 1.3 with its generated spare plan), one script per stage with release 1.2's copies (*_lp.tcl) and release 1.3's (*_spare.tcl, spares.tcl, transitions.tcl), the metal-only reach trial (reach_trial.tcl), the layout pictures, the checks' and the views' make rules |
| scripts/ | approved cell list, the cell-list audit, the patched copy of release 1.1, the ECO's cone compare and its frozen-placement list, release 1.3's spare plan generator |
| checks/ | floorplan, final layout, scan shift, four-state reset, clock skew and hand-off view checks, release 1.3's spare-cell report, the tables of the integration notes and the power tables of the specification (per unit, and by part for release 1.3) |
| signoff/ | sign-off configurations of releases 1.0, 1.1, 1.2 and 1.3, the power-only configurations of the frame-window and whole-run figures, the reach trial's configuration, the ECO's frozen placement, the start DEFs of releases 1.2 and 1.3, locked limits, pending items |
| doc/ | specification, interface, integration notes, review table, release history |
| runs/ | run table, run records, layout pictures and report excerpts |
