# ============================================================================
# cts.tcl
# Clock trees and timing repair at both corners
# ============================================================================

source flow/lib/stage.tcl

load_stage 6_stitch
read_kit_libraries $repair_corners
apply_dont_use
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set unmatched [read_constraints $::env(SDC_FUNC)]

# ----------------------------------------------------------------------------
# Clock measures
# ----------------------------------------------------------------------------

# Rising clock arrival at each pin, in ns, by corner, midway between the
# early and late paths
proc pin_arrivals {pins} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin $pins {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner time} $corners {
                dict lappend arrivals $corner [expr {$time * 1e9}]
            }
        }
    }
    return $arrivals
}

proc arrival_spread {pins corner} {
    set times [lsort -real [dict get [pin_arrivals $pins] $corner]]
    return [dict create min [lindex $times 0] max [lindex $times end] \
        mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

proc clock_registers {clock} {
    return [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]]
}

proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        set pin [get_pins -quiet -of $cell -filter "name == CLK"]
        if {$pin ne "" && [get_property [get_cells -of $pin] ref_name] ne "sg13g2_slgcp_1"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Registers that feed or read a macro
proc macro_registers {macro} {
    set inputs  [get_pins -of $macro -filter "direction == input"]
    set outputs [get_pins -of $macro -filter "direction == output"]
    return [register_clock_pins [concat \
        [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
        [get_fanout -from $outputs -endpoints_only -flat -only_cells]]]
}

# Registers of the named clock that exchange data with the given registers
proc crossing_registers {pins clock} {
    set cells {}
    foreach pin $pins {
        lappend cells [get_cells -of $pin]
    }
    set data    [get_pins -of $cells -filter "name == D"]
    set outputs [get_pins -of $cells -filter "direction == output"]
    set others  [register_clock_pins [concat \
        [get_fanin -to $data -startpoints_only -flat -only_cells] \
        [get_fanout -from $outputs -endpoints_only -flat -only_cells]]]
    set own [clock_registers $clock]
    return [lmap pin $others {expr {$pin in $own ? $pin : [continue]}}]
}

# Lead of each SRAM's clock over the earliest of its registers, by corner
proc sram_leads {sram_registers} {
    set leads {}
    dict for {macro registers} $sram_registers {
        set clock_pins [get_pins -of [get_cells $macro] -filter "name =~ ?_CLK"]
        set macro_arrivals [pin_arrivals $clock_pins]
        set register_arrivals [pin_arrivals $registers]
        dict for {corner times} $macro_arrivals {
            set register_min [tcl::mathfunc::min {*}[dict get $register_arrivals $corner]]
            dict set leads $macro $corner [expr {$register_min - [tcl::mathfunc::max {*}$times]}]
        }
    }
    return $leads
}

proc sram_lead {sram_registers corner} {
    set least inf
    dict for {macro corners} [sram_leads $sram_registers] {
        set least [expr {min($least, [dict get $corners $corner])}]
    }
    return $least
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/$design/clock.tcl

detailed_placement
estimate_parasitics -placement

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now that it exists.
set ::clock_tree_built 1
incr unmatched [read_constraints $::env(SDC_FUNC)]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Scan enable and scan mode are left free, so that the shift paths through
# the scan data pins get hold repair too.
set test_inputs [get_ports $test_ports]
unset_case_analysis $test_inputs
estimate_parasitics -placement

repair_setup
repair_timing -hold -hold_margin $hold_margin -repair_tns 100

set_case_analysis 0 $test_inputs

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set summary [open [report_file cts_summary.txt] w]
foreach clock {clk_core clk_cfg} {
    set pins [clock_registers $clock]
    foreach corner $repair_corners {
        set spread [arrival_spread $pins $corner]
        puts $summary [format "cts  %-8s %-4s  registers %4d  insertion delay %.3f to %.3f ns, mean %.3f  skew %.3f ns" \
            $clock $corner [llength $pins] [dict get $spread min] [dict get $spread max] \
            [dict get $spread mean] [expr {[dict get $spread max] - [dict get $spread min]}]]
    }
}
foreach corner $repair_corners {
    set core_mean [dict get [arrival_spread $crossing_registers $corner] mean]
    set cfg_mean  [dict get [arrival_spread $cfg_registers $corner] mean]
    puts $summary [format "cts  clk_cfg against clk_core at the crossing registers, %-4s  %.3f ns" \
        $corner [expr {$cfg_mean - $core_mean}]]
}
dict for {macro corners} [sram_leads $sram_registers] {
    puts $summary [format "cts  SRAM lead  %-48s slow %.3f ns  fast %.3f ns" \
        $macro [dict get $corners slow] [dict get $corners fast]]
}
foreach corner $repair_corners {
    set scene [sta::find_scene $corner]
    puts $summary [format "cts  %-4s  setup WNS %.3f ns  TNS %.3f ns  hold WNS %.3f ns  TNS %.3f ns" $corner \
        [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {min(0.0, [sta::worst_slack_scene $scene min]) * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
set delay_cells [llength [get_cells -quiet -filter "ref_name == $hold_delay_cell"]]
set figures [utilization]
puts $summary [format "cts  delay cells %d  instances %d  utilization %.2f%%  unmatched constraints %d" \
    $delay_cells [llength [$block getInsts]] [dict get $figures percent] $unmatched]
close $summary

report_clock_skew > [report_file 7_cts_skew.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [report_file 7_cts_setup.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [report_file 7_cts_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 7_cts_electrical.rpt]
report_cell_counts [report_file 7_cts_cells.rpt]

report_utilization
save_stage 7_cts
