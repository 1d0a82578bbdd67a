# ============================================================================
# groute.tcl
# Global route with timing and antenna repair
# ============================================================================

source flow/lib/stage.tcl

load_stage 7_cts
read_kit_libraries $repair_corners
apply_dont_use
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer

set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_FUNC)]
set_repair_limits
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

# Clock arrival at the registers of each profile bank channel, at the
# slow corner, against the tree's own placement estimate
source flow/$design/channels.tcl
proc channel_arrivals {} {
    set line ""
    dict for {stack banks} $::adder_channels {
        set times {}
        dict for {name inst} [channel_insts [channel_box $banks]] {
            if {[$inst findITerm CLK] eq "NULL" || ![[$inst getMaster] isSequential]} continue
            set vertex [lindex [[get_pins $name/CLK] vertices] 0]
            dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
                lappend times [expr {[dict get $corners slow] * 1e9}]
            }
        }
        set times [lsort -real $times]
        append line [format "  %s %d registers %.3f to %.3f ns" $stack [llength $times] \
            [lindex $times 0] [lindex $times end]]
    }
    return $line
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrival_lines [list "groute  channel clock, tree estimate[channel_arrivals]"]

set overflow [route_globally]

# Nets that the routes take around an SRAM are far longer than placement
# saw. Setup is repaired on the global route's own parasitics, with the
# test inputs free as at the tree, and routed again. Repaired on placement
# estimates, which cross the SRAMs, the worst path stayed at -1.19 ns; on
# the global route it reached -0.80 ns, for about six minutes a round.
# Hold repair on the route's parasitics had not passed its first iteration
# after 15 minutes, so the nets that it changes are estimated from their
# placement instead, and the others, clock nets among them, keep the
# route's values.
proc repair_on_global_route {steps} {
    unset_case_analysis $::test_inputs
    if {"setup" in $steps} {
        repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
        repair_setup
    }
    est::set_parasitics_src placement
    repair_timing -hold -hold_margin $::hold_margin -repair_tns 100
    set_case_analysis 0 $::test_inputs
    detailed_placement
    set overflow [route_globally]
    estimate_parasitics -global_routing
    return $overflow
}

estimate_parasitics -global_routing
set summary_lines [list [corner_slacks "groute  global route"]]
sta::worst_slack_cmd max
lappend arrival_lines "groute  channel clock, global route[channel_arrivals]"
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    set overflow [repair_on_global_route {setup hold}]
    lappend summary_lines [corner_slacks "groute  repair $round"]
}

# Hold that the last route opens up
if {[sta::worst_slack_cmd min] < 0} {
    set overflow [repair_on_global_route hold]
    lappend summary_lines [corner_slacks "groute  hold repair"]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Save and reports
# ----------------------------------------------------------------------------

set figures [utilization]
lappend summary_lines [format "groute  overflow %d  delay cells %d  instances %d  utilization %.2f%%  unmatched constraints %d" \
    $overflow [llength [get_cells -quiet -filter "ref_name == $hold_delay_cell"]] \
    [llength [[ord::get_db_block] getInsts]] [dict get $figures percent] $unmatched]
set summary [open [report_file groute_summary.txt] w]
puts $summary [join [concat $arrival_lines $summary_lines] "\n"]
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [report_file 8_groute_setup.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [report_file 8_groute_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 8_groute_electrical.rpt]

save_stage 8_groute
