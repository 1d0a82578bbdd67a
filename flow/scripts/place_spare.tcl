# ============================================================================
# place_spare.tcl
# Release 1.3's placement: release 1.2's, with spare cells
# ============================================================================

# A copy of flow/scripts/place_lp.tcl (release 1.2's placement on fixed
# pins) in which the spare clusters of the plan are created and fixed after
# global placement and the block moves, ahead of repair and legalization
# (flow/scripts/spares.tcl), and in which each buf_1 over the transition
# threshold of flow/rxbb_spare/setup.tcl is sized up after the repairs.

source flow/lib/stage.tcl
source flow/scripts/transitions.tcl

load_stage 4_pdn
read_kit_libraries $timing_corner
apply_dont_use
set_kit_rc
set_routing_layers -signal [join $signal_layers -]

set unmatched [read_constraints $::env(SDC_FUNC)]
set_repair_limits

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Floorplan regions on request (PLACE_REGIONS=ring)
set place_regions [expr {[info exists ::env(PLACE_REGIONS)] ? $::env(PLACE_REGIONS) : ""}]
if {$place_regions ni {"" ring}} {
    utl::error FLW 15 "PLACE_REGIONS=$place_regions is not a known floorplan (ring)"
}
if {$place_regions ne ""} {
    source flow/$design/regions.tcl
}

# A first pass without pins, as in release 1.0's script, gives the second
# pass the same start; the pins are already fixed where release 1.1 has them
global_placement -skip_io -density $place_density \
    -pad_left $place_pad_sites -pad_right $place_pad_sites

# With regions, the resizer's rebuffering inside timing-driven placement
# stopped on a slicer net (RSZ-2008, wire step options empty), so a region
# floorplan is placed for routability only.
set drive_modes [expr {$place_regions eq "" ? {-timing_driven -routability_driven} : {-routability_driven}}]
global_placement {*}$drive_modes -density $place_density \
    -pad_left $place_pad_sites -pad_right $place_pad_sites

if {$place_regions ne ""} {
    release_regions
}

# Block moves ahead of repair
if {[file exists flow/$design/place.tcl]} {
    source flow/$design/place.tcl
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 1.3: the clusters are fixed before repair and legalization, so
# that both place the logic round them
source flow/scripts/spares.tcl
source $spare_plan
set spare_cells [insert_spares]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The functional constraints hold the scan enable and scan mode constant,
# which hides their trees from repair. A first repair runs with their case
# analysis lifted, a second in the functional mode as constrained.
set test_inputs [get_ports $test_ports]
unset_case_analysis $test_inputs

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

set_case_analysis 0 $test_inputs
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Release 1.3: weak buffers sized on the placement estimate, with the test
# inputs free so that the scan enable tree counts too
unset_case_analysis $test_inputs
estimate_parasitics -placement
set weak_sized [size_weak_buffers $weak_buffer_slew]
set_case_analysis 0 $test_inputs

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the buffers added since the grid was built
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set setup_report [report_file 5_place_setup.rpt]
file delete $setup_report
foreach clock [get_clocks *] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 \
        -fields {slew capacitance fanout} -format full_clock_expanded >> $setup_report
}
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > [report_file 5_place_endpoints.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 5_place_electrical.rpt]
report_cell_counts [report_file 5_place_cells.rpt]

set figures   [utilization]
set wns       [sta::worst_slack_cmd max]
set tns       [sta::total_negative_slack_cmd max]
set summary   [open [report_file place_summary.txt] w]
puts $summary [format "place  corner %s  WNS %.3f ns  TNS %.3f ns  instances %d  utilization %.2f%%  cells %.0f um2  macros %.0f um2  unmatched constraints %d  spares %d" \
    $timing_corner [expr {min(0.0, $wns) * 1e9}] [expr {$tns * 1e9}] [llength [[ord::get_db_block] getInsts]] \
    [dict get $figures percent] [dict get $figures cells] [dict get $figures macros] $unmatched $spare_cells]
puts $summary "[weak_buffers 0.4]  sized $weak_sized"
close $summary

report_tns
report_wns
report_utilization

write_def $build_dir/5_place.def
save_stage 5_place
