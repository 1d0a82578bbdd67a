# ============================================================================
# size.tcl
# Sizing stage settings of release 1.4
# ============================================================================

# Three quarters of the SRAM views' 64 fF output limit at the slow corner,
# the ECO stage's bar for the pins. In run rst-1 the code table's
# A_DOUT[62] drove a placement buffer 232 um away, 69.12 fF at sign-off,
# a pin that the ECO stage had left unbuffered.
set sram_output_load 48e-15
