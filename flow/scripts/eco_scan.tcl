# ============================================================================
# eco_scan.tcl
# New scan flops stitched into the nearest chain of their clock
# ============================================================================

source flow/lib/stage.tcl
source flow/scripts/eco_edits.tcl

load_stage eco_2_place
set block [ord::get_db_block]
source flow/scripts/chains.tcl

# ----------------------------------------------------------------------------
# New flops and their clocks
# ----------------------------------------------------------------------------

set new_flops {}
set flop_roots [dict create]
foreach words [read_edits $build_dir/eco_edits.tcl] {
    lassign $words kind name pin root_kind root
    if {$kind eq "register"} {
        set inst [$block findInst $name]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend new_flops $inst
        }
    } elseif {$kind eq "clock"} {
        dict set flop_roots $name [list $root_kind $root]
    }
}

# The clock port behind a clock gate, through the tree's buffers
proc port_behind {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$driver getMaster] getName]]} {
            return ""
        }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc flop_clock {inst} {
    lassign [dict get $::flop_roots [$inst getName]] kind root
    if {$kind eq "port"} {
        return $root
    }
    return [port_behind [[find_iterm $root CLK] getNet]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain as the pairs of neighbours along it, with the scan input of
# the second
set chain_clocks {}
foreach {clock count} $scan_chains {
    for {set index 0} {$index < $count} {incr index} {
        lappend chain_clocks $clock
    }
}
set hops {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set previous [$block findInst scan_in_buffer_$chain]
    if {$previous eq "NULL"} {
        utl::error FLW 80 "no scan input buffer for chain $chain"
    }
    set output [$previous findITerm X]
    while {1} {
        set target [scan_successor $output]
        if {$target eq ""} {
            utl::error FLW 81 "chain $chain stops after [$previous getName]"
        }
        set next [$target getInst]
        lappend hops [list $chain $previous $next $target]
        if {[string match scan_out_buffer_* [$next getName]]} break
        set previous $next
        set output [$next findITerm Q]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A new flop goes into the hop that it lengthens least, measured through
# the channel mouths as the stitch stage measures it. No hop leaves a
# synchronizer's first stage, whose second stage must follow it.
proc hop_cost {from to} {
    lassign [center $from] x y
    lassign [center $to] to_x to_y
    return [hop_length $x $y [scan_region $from] $to_x $to_y [scan_region $to]]
}

proc nearest_enable {inst limit} {
    set by_distance {}
    lassign [center $inst] x y
    foreach other [[ord::get_db_block] getInsts] {
        set enable [$other findITerm SCE]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL" || $other eq $inst} continue
        lassign [center $other] other_x other_y
        lappend by_distance [list [expr {abs($other_x - $x) + abs($other_y - $y)}] [$enable getNet]]
    }
    set by_distance [lsort -integer -index 0 $by_distance]
    foreach entry [lrange $by_distance 0 19] {
        if {[net_loads [lindex $entry 1]] < $limit} {
            return [lindex $entry 1]
        }
    }
    return [lindex $by_distance 0 1]
}

set report_lines {}
foreach inst $new_flops {
    set clock [flop_clock $inst]
    set best ""
    set best_cost inf
    foreach hop $hops {
        lassign $hop chain previous next target
        if {[lindex $chain_clocks $chain] ne $clock} continue
        if {[synchronizer_second_stage $previous] ne ""} continue
        set cost [expr {[hop_cost $previous $inst] + [hop_cost $inst $next] - [hop_cost $previous $next]}]
        if {$cost < $best_cost} {
            set best $hop
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        utl::error FLW 82 "no chain of clock $clock for [$inst getName]"
    }
    lassign $best chain previous next target

    # The new flop takes the hop's net, and the next element its output
    attach [$inst findITerm SCD] [$target getNet]
    attach $target [[$inst findITerm Q] getNet]
    set enable [nearest_enable $inst 8]
    attach [$inst findITerm SCE] $enable

    # The hop list follows, so a second new flop may go next to this one
    set index [lsearch -exact $hops $best]
    set hops [lreplace $hops $index $index \
        [list $chain $previous $inst [$inst findITerm SCD]] [list $chain $inst $next $target]]
    lappend report_lines [format "  %-40s chain %d after %s, before %s, hop %+.1f um, enable %s" \
        [$inst getName] $chain [$previous getName] [$next getName] [ord::dbu_to_microns $best_cost] [$enable getName]]
}

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set count 0
    foreach hop $hops {
        if {[lindex $hop 0] == $chain && ![string match scan_out_buffer_* [[lindex $hop 2] getName]]} {
            incr count
        }
    }
    lappend lengths $count
}
set line [format "eco_scan  flops stitched %d  chain lengths %s  nets changed %d" \
    [llength $new_flops] [join $lengths /] [llength [touched_nets]]]
set report [open [report_file eco_3_scan.txt] w]
puts $report $line
puts $report [join $report_lines "\n"]
close $report
puts $line

save_stage eco_3_scan
