# ============================================================================
# stitch.tcl
# Scan chains stitched by placement, one clock each
# ============================================================================

source flow/lib/stage.tcl

load_stage 5_place
read_kit_libraries $timing_corner
apply_dont_use
set_kit_rc
set_routing_layers -signal [join $signal_layers -]

set unmatched [read_constraints $::env(SDC_FUNC)]
set_repair_limits
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------------

# The pin placer bunched the unconnected scan ports at one end of the south
# span. They are spread over it in chain order, west to east, with the
# enables and the clk_cfg chain in the middle. A location names the pin's
# center, so it sits half its length above the die edge.
set south [split [lindex [split [edge_span bottom] :] 1] -]
set pin_order {}
foreach chain {0 1 2 3} {
    lappend pin_order scan_in\[$chain\] scan_out\[$chain\]
}
lappend pin_order scan_en scan_in\[8\] scan_out\[8\] scan_mode
foreach chain {4 5 6 7} {
    lappend pin_order scan_in\[$chain\] scan_out\[$chain\]
}
set pin_pitch [expr {([lindex $south 1] - [lindex $south 0]) / [llength $pin_order]}]
set pin_x [expr {[lindex $south 0] + $pin_pitch / 2}]
foreach name $pin_order {
    set x [expr {round($pin_x / $track_pitch_x) * $track_pitch_x}]
    place_pin -pin_name $name -layer $pin_layer_edge_ns -location [list $x 0.36] -pin_size {0.2 0.72}
    set pin_x [expr {$pin_x + $pin_pitch}]
}

proc port_location {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# Each clock port's net is followed through clock gates and buffers to the
# scan flops that it clocks. Gated and free flops share a chain, since every
# gate is open in shift.
proc clocked_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        } elseif {[string match sg13g2_slgcp_* $master]} {
            lappend flops {*}[clocked_flops [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend flops {*}[clocked_flops [[$inst getFirstOutput] getNet]]
        }
    }
    return $flops
}

set domains {}
set stitched 0
foreach {clock count} $scan_chains {
    set flops [clocked_flops [[$block findBTerm $clock] getNet]]
    dict set domains $clock $flops
    incr stitched [llength $flops]
}
set all_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"]]
if {$stitched != $all_flops} {
    utl::error FLW 40 "clock tracing found $stitched of $all_flops scan flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

source flow/scripts/chains.tcl

# The clk_core flops are cut into equal vertical strips, west to east, one
# for each chain.
set chains {}
set chain 0
foreach {clock count} $scan_chains {
    set by_x {}
    foreach inst [dict get $domains $clock] {
        lappend by_x [list [lindex [center $inst] 0] $inst]
    }
    set flops {}
    foreach pair [lsort -integer -index 0 $by_x] {
        lappend flops [lindex $pair 1]
    }
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set order [chain_order $members [port_location scan_in\[$chain\]]]
        lappend chains [list $chain $clock $order]
        incr chain
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Scan enable from the output of its port buffer; repair builds its tree
set enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$enable_buffer getFirstOutput] getNet]

proc add_port_buffer {name input_net output_net location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    if {$output_net eq ""} {
        set output_net [odb::dbNet_create $block ${name}_net]
    }
    [$inst findITerm X] connect $output_net
    return $output_net
}

set report [open [report_file 6_stitch_chains.rpt] w]
foreach entry $chains {
    lassign $entry chain clock order

    # Scan input through a port buffer to the head
    set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
    set head [lindex $order 0]
    set previous [add_port_buffer scan_in_buffer_$chain $in_net "" [port_location scan_in\[$chain\]]]

    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable_net
        set previous [[$inst findITerm Q] getNet]
    }

    # Scan output: the RTL's tie cell gives way to a port buffer
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tielo [[$tie getMaster] getName]]} {
            utl::error FLW 42 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        $iterm disconnect
        odb::dbInst_destroy $tie
    }
    set tail [lindex $order end]
    add_port_buffer scan_out_buffer_$chain $previous $out_net [center $tail]

    puts $report [format "chain %d  %-8s  %4d flops  head %s  tail %s" \
        $chain $clock [llength $order] [$head getName] [$tail getName]]
    foreach inst $order {
        puts $report "    [$inst getName]"
    }
}
close $report

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Nets that the stitching took into a region enter it at its mouth
if {[info procs mouth_buffers] ne ""} {
    mouth_buffers stitch
}

# As at placement, the enable tree is repaired with the test inputs free
set test_inputs [get_ports $test_ports]
unset_case_analysis $test_inputs
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 $test_inputs

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set lengths {}
foreach entry $chains {
    lassign $entry chain clock order
    lappend lengths [llength $order]
}
estimate_parasitics -placement
set summary [open [report_file stitch_summary.txt] w]
puts $summary [format "stitch  chains %d  flops %d  lengths %s  WNS %.3f ns  unmatched constraints %d" \
    [llength $chains] $stitched [join $lengths /] [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e9}] $unmatched]
close $summary

report_utilization
save_stage 6_stitch
