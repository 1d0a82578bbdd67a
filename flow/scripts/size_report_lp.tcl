# ============================================================================
# size_report_lp.tcl
# Extraction and reports of release 1.2's sized routed database
# ============================================================================

source flow/lib/stage.tcl
source flow/scripts/clocks.tcl

load_stage 8_size
read_kit_libraries $repair_corners
set_kit_rc $repair_corners
set_wire_rc -clock -layer $clock_wire_layer

set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_FUNC)]
set block [ord::get_db_block]

proc corner_slacks {label} {
    set line $label
    foreach corner $::repair_corners {
        set scene [sta::find_scene $corner]
        append line [format "  %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
            [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {min(0.0, [sta::worst_slack_scene $scene min]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    puts $line
    return $line
}

# Extracted in a session of its own, as the ECO's result is (eco_report.tcl)
extract_corners $build_dir/8_size $repair_corners

set cfg_registers [clock_registers clk_cfg]
set crossing_registers [crossing_registers $cfg_registers clk_core]
proc cfg_offset {corner} {
    return [expr {[dict get [arrival_spread $::cfg_registers $corner] mean] \
        - [dict get [arrival_spread $::crossing_registers $corner] mean]}]
}

set summary_lines [list [corner_slacks "size extracted   "]]
# The worst slack itself, met or not, for the run records
set line "size worst slack "
foreach corner $repair_corners {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %+.3f hold %+.3f" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
lappend summary_lines $line
lappend summary_lines [format "size clk_cfg against clk_core, slow %+.3f ns, fast %+.3f ns" \
    [cfg_offset slow] [cfg_offset fast]]
set figures [utilization]
lappend summary_lines [format "size delay cells %d  instances %d  utilization %.2f%%  unmatched constraints %d" \
    [llength [get_cells -quiet -filter "ref_name == $hold_delay_cell"]] \
    [llength [$block getInsts]] [dict get $figures percent] $unmatched]

set summary [open [report_file size_summary.txt] a]
puts $summary [join $summary_lines "\n"]
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [report_file 8_size_setup.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [report_file 8_size_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 8_size_electrical.rpt]
report_cell_counts [report_file 8_size_cells.rpt]
report_utilization
