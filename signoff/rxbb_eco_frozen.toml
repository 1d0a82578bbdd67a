# ============================================================================
# rxbb_eco_frozen.toml
# Frozen placement of the ECO, written by scripts/eco_frozen.py
# ============================================================================

# Generated from the released and the ECO's final DEF: do not edit.
# 0 released cells removed, 0 moved; fill cells left to the fill stage.
[frozen]
start  = "build/rxbb/final.odb"
keep   = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "the ECO sweeps the gates of replaced fan-in cones once they have no load, and fill is removed and inserted again around the new cells"
except = [
    "FILLER_*",
]
