# ============================================================================
# setup.tcl
# Block settings of release 1.4, on release 1.3's
# ============================================================================

source flow/rxbb_spare/setup.tcl

# Reset assertion through the clear arcs (RESET_B to Q), timed in every
# session that reads the func constraints (flow/lib/stage.tcl)
set reset_assertion_sdc flow/rxbb_rst/reset_func.sdc
