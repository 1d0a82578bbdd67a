# ============================================================================
# rxbb_eco_frame.toml
# Power in the frame window of release 1.1's released database
# ============================================================================
# The released configuration with the power check's window set to the
# workload run's frame, from the bench's FIGURE workload_start_ns to
# workload_end_ns. Only its power check is run: signoff run signoff/rxbb_eco_frame.toml --only power

include = ["signoff/rxbb.limits.toml", "signoff/rxbb_eco_frozen.toml"]
name = "rxbb-eco-frame"
design = "build/eco_src/design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/rxbb_eco/1_synth.v"
odb   = "build/rxbb_eco/final.odb"
gds   = "build/rxbb_eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxbb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbb_shift.sdc"]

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
files    = ["build/eco_src/tb/rxbb_tb_pkg.sv", "build/eco_src/tb/rxbb_tb.sv"]
plusargs = ["+test=first_path_wrap", "+test=profile_range", "+test=sfd_edges", "+test=sfd_abort"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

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

# Cells added against release 1.0's database: the patched synthesis's cones
# (5,494 cells in run eco-r6), the scan, clock and reset step (30) and the
# repair before the route (1,129) make 6,653, and the goal leaves 1,347 for
# the repairs on the routed extraction and hold. Set before the frozen check
# has measured the figure; whether that figure counts fill cells is not yet
# seen (specification, section 10).
[[goal]]
figure = "cells_added"
max = 8000

# Cells and the 849,302 um2 of SRAMs over the core. Release 1.0 ends at
# 51.95%, and revision 4's synthesis adds 22,426 um2 (0.65 points) before
# scan and buffering. The goal of 53.5% was set when the repair before the
# route had measured 53.03% (run eco-r6), and leaves 0.47 points for the
# repairs on the routed extraction (specification, section 10).
[[goal]]
figure = "utilization_pct"
value = "100 * (cell_area_um2 + 849302) / core_area_um2"
max = 53.5

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
