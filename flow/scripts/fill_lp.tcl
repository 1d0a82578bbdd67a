# ============================================================================
# fill_lp.tcl
# Fill cells and the final database of release 1.2, from its sized stage
# ============================================================================

source flow/lib/stage.tcl

load_stage 8_size

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler [$inst getMaster]]} {
        incr fill
    }
}
set figures [utilization]
set summary [open [report_file fill_summary.txt] w]
puts $summary [format "fill  fill cells %d  instances %d  utilization %.2f%%" \
    $fill [llength [[ord::get_db_block] getInsts]] [dict get $figures percent]]
close $summary

report_utilization
write_def $build_dir/final.def
write_verilog $build_dir/final.v
save_stage 9_fill
