# ============================================================================
# rxbb_rst.toml
# Sign-off configuration of release 1.4, the tape-out base
# ============================================================================
include = ["signoff/rxbb.limits.toml"]
name = "rxbb-rst"
design = "build/rst_src/design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

# The database is the final one. A check on an earlier stage names it, e.g.
# signoff run ... --only frozen -D stage=7_cts. The power check extracts the
# routed nets, so it cannot run before 8_route (on 5_place it stopped with
# "extraction found no routed net").
[vars]
stage = "final"

[files]
synth = "build/rxbb_rst/1_synth.v"
odb   = "build/rxbb_rst/$stage.odb"
gds   = "build/rxbb_rst/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Each mode's constraints, then the signal transition limit of 1.0 ns that
# the flow's repairs hold every net to
[[mode]]
name = "func"
sdc  = ["constraints/rxbb_func.sdc", "spare/rxbb_max_transition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbb_shift.sdc", "spare/rxbb_max_transition.sdc"]

[timing]
max_slew_ns = 1.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "raw reset ports, each sampled only by its own domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in shift the synchronizers are bypassed and the tester holds the resets steady"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "byte address bits 1:0 are not decoded and AxPROT is accepted and ignored (interface specification, sections 1 and 6)"

# ----------------------------------------------------------------------------
# Frame marker runs
# ----------------------------------------------------------------------------

# The main bench (eco/bench_runs.txt) holds ten of release 1.0's runs and
# the runs sfd and sfd_patterns. Release 1.0's runs first_path_wrap and
# profile_range run here unchanged, with the other frame marker runs.
[[extra_bench]]
top      = "rxbb_tb"
files    = ["build/rst_src/tb/rxbb_tb_pkg.sv", "build/rst_src/tb/rxbb_tb.sv"]
plusargs = ["+test=first_path_wrap", "+test=profile_range", "+test=sfd_edges", "+test=sfd_abort"]

# Word gate of the receive sequencer. One run ends a frame from every step
# that loads the end word, each end word differing from the one held
# before it, and checks the report words and result registers at the ports,
# so that a load lost behind the gate shows (Solofrana-RXBB Design Review,
# DR-55).
[[extra_bench]]
top      = "rxbb_gate_tb"
files    = ["build/rst_src/tb/rxbb_tb_pkg.sv", "lp/tb/rxbb_gate_tb.sv"]
plusargs = ["+test=end_words"]

# ----------------------------------------------------------------------------
# Power in the frame
# ----------------------------------------------------------------------------

# The power check averages the workload run from the frame's start to its
# end, as the bench prints them, which is the power while a frame is
# received. The whole run's figure is given beside it in the specification.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------

# Release 1.3 is a new implementation on release 1.2's die and pins, so it
# is a drop-in replacement. The start is a DEF of release 1.2's die, rows
# and pins alone, written from its final database by
# flow/scripts/lp_start_def.tcl (make spare-start-def).
[frozen]
start  = "signoff/rxbb_spare_start.def"
keep   = ["outline", "pins", "pin_order", "ports"]
reason = "release 1.3 replaces release 1.2 in the chip: the same die, core, ports and pin shapes"

# ----------------------------------------------------------------------------
# Targets of the tape-out base
# ----------------------------------------------------------------------------

# Power in the frame window at the typical corner: release 1.2's 37.802 mW
# in the same window (run frame-1.2, on lp-4's database) and 4% for the
# spares' leakage and the transition repair
[[goal]]
figure = "power_mw"
max = 39.31

# Decision latency, search span and search overhead as released
[[goal]]
figure = "bench_decision_latency"
min = 4
max = 4

[[goal]]
figure = "bench_search_cycles"
min = 4096
max = 4096

[[goal]]
figure = "search_overhead_cycles"
min = 106
max = 106

# Utilization as for release 1.1 (specification, section 10), spares included
[[goal]]
figure = "utilization_pct"
value = "100 * (cell_area_um2 + 849302) / core_area_um2"
max = 53.5
