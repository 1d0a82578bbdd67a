# ============================================================================
# transitions_report.tcl
# Weak buffers and worst transition of a routed stage
# ============================================================================

# Reads a routed stage's database and its slow extraction with the kit's
# cell Liberty at the slow corner, in the functional mode with the scan
# enable and scan mode free, so that the scan enable tree is timed too.
#   TRANSITIONS_STAGE   the stage's database and SPEF prefix, e.g. build/rxbb_lp/8_size
#   TRANSITIONS_OUT     the report written
source flow/lib/stage.tcl
source flow/scripts/transitions.tcl

set stage $::env(TRANSITIONS_STAGE)
read_db $stage.odb
read_kit_libraries slow
set_kit_rc
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports $test_ports]
read_spef $stage\_slow.spef

set line "transitions  [file tail $stage] slow  [weak_buffers 0.4]"
set out [open $::env(TRANSITIONS_OUT) w]
puts $out $line
close $out
puts $line
