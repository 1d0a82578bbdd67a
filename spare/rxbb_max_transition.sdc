# ============================================================================
# rxbb_max_transition.sdc
# Signal transition limit of release 1.3
# ============================================================================

# Read after each mode's own constraints. The flow's repairs hold every net
# to this limit, and the sign-off holds the final layout to it.
set_max_transition 1.0 [current_design]
