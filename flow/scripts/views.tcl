# ============================================================================
# views.tcl
# Hand-off views of the final database
# ============================================================================

source flow/lib/stage.tcl

set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
file mkdir $view_dir

load_stage final

# ----------------------------------------------------------------------------
# Netlist, abstract and parasitics
# ----------------------------------------------------------------------------

# These do not depend on the corner, so the typical session writes them.
if {$corner eq "typ"} {
    write_verilog $view_dir/$design.v
    write_verilog -include_pwr_gnd $view_dir/${design}_pg.v
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $view_dir/$design.spef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output delays and hides hold misses at the chip level.
read_kit_libraries $corner
set_kit_rc
read_spef $view_dir/$design.spef

# The model is written without the budget drivers of the SDC, since each
# would be counted into every arc and the chip brings its own.
set handle [open $::env(SDC_FUNC)]
set constraints [read $handle]
close $handle
set handle [open $view_dir/${design}_model_$corner.sdc w]
foreach line [split $constraints "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $handle $line
    }
}
close $handle

set ::clock_tree_built 1
read_constraints $view_dir/${design}_model_$corner.sdc
file delete $view_dir/${design}_model_$corner.sdc

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "typ"} {
    write_sdc -no_timestamp $view_dir/$design.sdc
}
