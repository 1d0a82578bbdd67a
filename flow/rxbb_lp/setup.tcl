# ============================================================================
# setup.tcl
# Block settings of release 1.2, on release 1.0's
# ============================================================================

source flow/rxbb/setup.tcl

# Release 1.1's pins, which release 1.2 keeps: the start DEF of the frozen
# check, written from release 1.1's final database (make lp-start-def)
set frozen_pin_def signoff/rxbb_lp_start.def
