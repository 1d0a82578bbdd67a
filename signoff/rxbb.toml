# ============================================================================
# rxbb.toml
# Sign-off configuration of the rxbb level
# ============================================================================
include = "signoff/rxbb.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/rxbb/1_synth.v"
odb   = "build/rxbb/final.odb"
gds   = "build/rxbb/final.gds"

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
