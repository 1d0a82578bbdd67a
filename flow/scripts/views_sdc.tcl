# ============================================================================
# views_sdc.tcl
# Constraints of one mode as the chip reads them
# ============================================================================

source flow/lib/stage.tcl

set view_dir $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)

load_stage final
read_kit_libraries typ
read_spef $view_dir/${design}_typ.spef

# The block's SDC measures the mean clock arrival with a procedure of the
# sign-off package. Written back, each budget names its reference register,
# and the chip's tools need neither that package nor the tree flag.
set ::clock_tree_built 1
set ::writing_views 1
set unmatched [read_constraints $::env(SDC_[string toupper $mode])]
if {$unmatched} {
    utl::error FLW 44 "$unmatched objects of the $mode constraints not found"
}
write_sdc -no_timestamp -digits 4 $view_dir/${design}_$mode.sdc
