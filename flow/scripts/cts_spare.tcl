# ============================================================================
# cts_spare.tcl
# Release 1.3's clock trees: release 1.2's, round the spares
# ============================================================================

# A copy of flow/scripts/cts_lp.tcl that reads release 1.3's copy of the
# block's clock script (flow/rxbb_spare/clock.tcl), sizes the weak buffers
# that the stitching added and keeps power recovery off buf_1 (each change
# marked "Release 1.3" below). Release 1.0's clock script puts every clock
# pin in a west channel behind a mouth buffer, the spare flops' and clock
# gates' tied pins too, which stopped the stage on the first dont_touch
# spare (ODB-0370). The copy leaves spares out.

source flow/lib/stage.tcl
source flow/scripts/transitions.tcl

load_stage 6_stitch
read_kit_libraries $repair_corners
apply_dont_use
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set unmatched [read_constraints $::env(SDC_FUNC)]
set_repair_limits

source flow/scripts/clocks.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Release 1.3: the stitching's weak buffers (the scan enable tree) sized on
# the placement estimate, with the test inputs free
set test_inputs [get_ports $test_ports]
unset_case_analysis $test_inputs
estimate_parasitics -placement
set weak_sized [size_weak_buffers $weak_buffer_slew]
set_case_analysis 0 $test_inputs
puts "cts  $weak_sized weak buffers sized"

estimate_parasitics -placement
source flow/rxbb_spare/clock.tcl
source flow/rxbb_lp/clock.tcl

detailed_placement
estimate_parasitics -placement

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now that it exists.
set ::clock_tree_built 1
incr unmatched [read_constraints $::env(SDC_FUNC)]
set_repair_limits

# ----------------------------------------------------------------------------
# Scan chains in clock order
# ----------------------------------------------------------------------------

# Each chain keeps its flops and is ordered again now that the tree gives
# their clock arrival. Ordered by placement alone, a hop to a flop on a later
# branch of the tree needed a delay cell for shift hold (396 of 643 delay
# cells after the tree, run exp-6). At 200 um for each 0.1 ns that the next
# flop is clocked later, 236 of 529 remained at global route (run exp-7),
# most of them 0.02 to 0.2 ns later at the fast corner, so a later flop now
# counts as 500 um further away for each 0.1 ns.
source flow/scripts/chains.tcl
set scan_arrival_weight [ord::microns_to_dbu 5000]

# The stitch stage's design repair buffers some hops, so a chain is traced
# from each flop's output through buffers to the next scan data input.
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[[$block findInst scan_in_buffer_$chain] findITerm X] getNet]
    set flops {}
    while {1} {
        set next {}
        set queue [list $net]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next $inst
                } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend ::hop_buffers [$inst getName]
                    set output [[$inst getFirstOutput] getNet]
                    if {$output ne "NULL"} {
                        lappend queue $output
                    }
                }
            }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            utl::error FLW 44 "chain $chain branches to [llength $next] scan inputs"
        }
        set next [lindex $next 0]
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    return $flops
}

# A buffer left without loads once the chains are joined again is removed
proc remove_unloaded_buffers {names} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL" && ([llength [$output getBTerms]] > 0
                    || [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

set hop_buffers {}
set arrivals {}
set chain 0
set scan_port_nets {}
while {[$block findInst scan_in_buffer_$chain] ne "NULL"} {
    set flops [chain_flops $chain]
    set times [dict get [pin_arrivals [lmap inst $flops {get_pins [$inst getName]/CLK}]] slow]
    foreach inst $flops time $times {
        dict set arrivals $inst $time
    }
    set head [$block findInst scan_in_buffer_$chain]
    set order [chain_order $flops [lrange [center $head] 0 1] $arrivals $scan_arrival_weight]
    if {[llength $order] != [llength $flops]} {
        utl::error FLW 43 "chain $chain reordered to [llength $order] of [llength $flops] flops"
    }

    set tail_buffer [$block findInst scan_out_buffer_$chain]
    set previous [[$head findITerm X] getNet]
    foreach inst $order {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set tail_input [$tail_buffer findITerm A]
    $tail_input disconnect
    $tail_input connect $previous
    incr chain
}
set removed [remove_unloaded_buffers [lsort -unique $hop_buffers]]
puts "cts  $chain chains ordered again by clock arrival, $removed hop buffers removed"
estimate_parasitics -placement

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

# Cells on paths with room to spare are sized down again, which gave back
# 0.09 points of utilization at global route (run exp-7)
# Release 1.3: no buffer is sized down to buf_1
set_dont_use sg13g2_buf_1
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
unset_dont_use sg13g2_buf_1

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
