# ============================================================================
# route.tcl
# Global route, antenna repair and detailed route
# ============================================================================

source flow/lib/stage.tcl

load_stage 7_cts
read_kit_libraries $repair_corners
apply_dont_use
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer

set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_FUNC)]
set test_inputs [get_ports $test_ports]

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

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, returning the total overflow from the congestion report
proc route_globally {} {
    utl::teeStringBegin
    global_route -guide_file $::build_dir/route.guide -congestion_iterations $::route_iterations \
        -congestion_report_file [report_file 8_route_congestion.rpt] -verbose
    set overflow 0
    foreach line [split [utl::teeStringEnd] "\n"] {
        regexp {^Total\s+\d+\s+\d+\s+\S+%.*\s(\d+)\s*$} $line -> overflow
    }
    return $overflow
}

set overflow [route_globally]

# Nets that the routes take around an SRAM are far longer than placement
# saw. Each round repairs on the global route's parasitics, with the test
# inputs free as at the tree, and routes again. The parasitics are read
# back from SPEF over a placement estimate, because repair with the global
# route's own estimate reroutes after every buffer and had not finished
# the first repair after 15 minutes.
set summary_lines {}
for {set round 0} {1} {incr round} {
    estimate_parasitics -global_routing -spef_file $build_dir/8_route_global.spef
    lappend summary_lines [corner_slacks "route  global route $round"]
    if {$round == $route_repair_rounds} break
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} break

    estimate_parasitics -placement
    foreach corner $repair_corners {
        read_spef -corner $corner $build_dir/8_route_global_$corner.spef
    }
    unset_case_analysis $test_inputs
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -repair_tns 100
    set_case_analysis 0 $test_inputs
    detailed_placement
    set overflow [route_globally]
}
foreach corner $repair_corners {
    file delete $build_dir/8_route_global_$corner.spef
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report [report_file 8_route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -save_guide_updates -verbose 1

# Each further round of diode repair reroutes what it touched
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file [report_file 8_route_antenna.rpt]]
    if {$antennas == 0} break
    repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end] -save_guide_updates -verbose 1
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
set wire_length 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wire_length [$wire getLength]
    }
}

# Extraction with the kit's rules, nominal at both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/8_route.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/8_route.spef
}
lappend summary_lines [corner_slacks "route  extracted   "]

set figures [utilization]
lappend summary_lines [format "route  overflow %d  DRC violations %d  antenna violations %d  wire length %.0f um  instances %d  utilization %.2f%%  unmatched constraints %d" \
    $overflow $violations $antennas [ord::dbu_to_microns $wire_length] [llength [$block getInsts]] \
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
