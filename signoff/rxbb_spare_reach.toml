# ============================================================================
# rxbb_spare_reach.toml
# Metal-only spare cell trial on release 1.3
# ============================================================================
# A trial, not a release. The trial database is a copy of release 1.3's
# final database with four nets taken through spare inverter pairs, routed
# in the metal layers alone (flow/scripts/reach_trial.tcl, make
# spare-reach-trial). Only the checks of a metal-only change are run:
# signoff run signoff/rxbb_spare_reach.toml --only frozen,equiv,drc,lvs
include = ["signoff/rxbb.limits.toml"]
name = "rxbb-spare-reach"
design = "build/lp_src/design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
trial = "build/rxbb_spare_reach"

# The netlist of release 1.3's synthesis, which the trial leaves unchanged
# in function
[files]
synth = "build/rxbb_spare/1_synth.v"
odb   = "$trial/final.odb"
gds   = "$trial/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# As release 1.3's configuration, transition limit included

[[mode]]
name = "func"
sdc  = ["constraints/rxbb_func.sdc", "spare/rxbb_max_transition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbb_shift.sdc", "spare/rxbb_max_transition.sdc"]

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
files    = ["build/lp_src/tb/rxbb_tb_pkg.sv", "build/lp_src/tb/rxbb_tb.sv"]
plusargs = ["+test=first_path_wrap", "+test=profile_range", "+test=sfd_edges", "+test=sfd_abort"]

# Word gate of the receive sequencer. One run ends a frame from every step
# that loads the end word, each end word differing from the one held
# before it, and checks the report words and result registers at the ports,
# so that a load lost behind the gate shows (Solofrana-RXBB Design Review,
# DR-55).
[[extra_bench]]
top      = "rxbb_gate_tb"
files    = ["build/lp_src/tb/rxbb_tb_pkg.sv", "lp/tb/rxbb_gate_tb.sv"]
plusargs = ["+test=end_words"]

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

# The start is release 1.3's final database itself. A metal-only change
# keeps every cell, fill included, where it stands, and the die, pins and
# ports as released.
[frozen]
start  = "build/rxbb_spare/final.odb"
keep   = ["base_layers", "outline", "pins", "pin_order", "ports"]
reason = "a metal-only change reuses release 1.3's base layers: only routing layers and vias may differ"

# No goals: the trial runs only the checks of a metal-only change.
