# ============================================================================
# route.tcl
# Detailed route and diode repair
# ============================================================================

source flow/lib/stage.tcl

load_stage 8_groute
read_kit_libraries $repair_corners
apply_dont_use
set_kit_rc $repair_corners
set_wire_rc -clock -layer $clock_wire_layer

set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_FUNC)]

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

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set summary_lines {}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Detailed route, returning the wire length that the router reports
set drc_report [report_file 8_route_drc.rpt]
proc route_in_detail {} {
    utl::teeStringBegin
    detailed_route -output_drc $::drc_report -save_guide_updates -verbose 1
    set wire_length 0
    regexp {Total wire length = (\d+) um} [utl::teeStringEnd] -> wire_length
    return $wire_length
}

set wire_length [route_in_detail]

# Diodes for what the detailed route still breaks. On detailed routes the
# repair takes one iteration, and each round routes the touched nets again.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file [report_file 8_route_antenna.rpt]]
    if {$antennas == 0} break
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    global_connect
    set wire_length [route_in_detail]
}
set antennas [check_antennas -report_file [report_file 8_route_antenna.rpt]]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches.
write_def $build_dir/8_route.def
save_stage 8_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $handle
}

set block [ord::get_db_block]

# Extraction with the kit's rules, each corner scaled as the sign-off does
extract_corners $build_dir/8_route $repair_corners
lappend summary_lines [corner_slacks "route  extracted   "]

set figures [utilization]
lappend summary_lines [format "route  DRC violations %d  antenna violations %d  wire length %.0f um  instances %d  utilization %.2f%%  unmatched constraints %d" \
    $violations $antennas $wire_length [llength [$block getInsts]] \
    [dict get $figures percent] $unmatched]

set summary [open [report_file route_summary.txt] w]
puts $summary [join $summary_lines "\n"]
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [report_file 8_route_setup.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [report_file 8_route_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 8_route_electrical.rpt]
report_cell_counts [report_file 8_route_cells.rpt]
report_utilization
