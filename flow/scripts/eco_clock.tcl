# ============================================================================
# eco_clock.tcl
# Clock and reset pins of new flops joined to their trees
# ============================================================================

source flow/lib/stage.tcl
source flow/scripts/eco_edits.tcl

load_stage eco_3_scan
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [center $a] x y
    lassign [center $b] other_x other_y
    return [expr {abs($other_x - $x) + abs($other_y - $y)}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A leaf is a tree net that clocks registers. Its root is the clock port or
# the clock gate above it, through the tree's buffers.
set roots [dict create]
proc clock_root {net} {
    set path {}
    while {![dict exists $::roots [$net getName]]} {
        lappend path [$net getName]
        if {[llength [$net getBTerms]] > 0} {
            set root [list port [[lindex [$net getBTerms] 0] getName]]
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            set root {}
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set root [list gate [$driver getName]]
            break
        }
        if {![regexp {^sg13g2_buf_} $master]} {
            set root {}
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {![info exists root]} {
        set root [dict get $::roots [$net getName]]
    }
    foreach name $path {
        dict set ::roots $name $root
    }
    return $root
}

set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver ne ""} {
        lappend leaves [list $net $driver [clock_root $net]]
    }
}

# ----------------------------------------------------------------------------
# Tree joins
# ----------------------------------------------------------------------------

# A pin joins the nearest tree net with room under the fanout limit within
# reach. Failing that, a new buffer beside the pin is fed from the nearest
# tree net with room, and drives it.
set fanout_limit 8
set added_buffers {}
proc join_tree {iterm nets reach label} {
    set inst [$iterm getInst]
    set by_distance [lsort -integer -index 0 [lmap entry $nets {
        list [distance $inst [lindex $entry 1]] {*}$entry
    }]]
    foreach entry $by_distance {
        lassign $entry length net driver
        if {$length > $reach} break
        if {[net_loads $net] < $::fanout_limit} {
            attach $iterm $net
            return [format "%s, %.1f um to %s" [$net getName] [ord::dbu_to_microns $length] [$driver getName]]
        }
    }
    foreach entry $by_distance {
        lassign $entry length net driver
        set parent [[$driver findITerm A] getNet]
        if {[regexp {^sg13g2_buf_} [[$driver getMaster] getName]] && [net_loads $parent] < $::fanout_limit} {
            set name ${label}_[incr ::buffer_count($label)]
            set buffer [odb::dbInst_create [ord::get_db_block] [$driver getMaster] $name]
            $buffer setSourceType TIMING
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $parent
            attach $iterm [new_net ${name}_net [$parent getSigType]]
            [$buffer findITerm X] connect [$iterm getNet]
            touch_net $parent
            lappend ::added_buffers $buffer
            return [format "new %s from %s" $name [$parent getName]]
        }
    }
    utl::error FLW 84 "no tree net with room for [$inst getName]/[[$iterm getMTerm] getName]"
}

# Reset tree nets from the synchronizer's multiplexer through its buffers
proc reset_tree {root} {
    set nets {}
    set queue [list [$root getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        lappend nets [list $net [net_driver $net]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

# The tree builder's clusters span its sink diameter, so a leaf further
# than that from the pin would stretch its cluster. Reset trees are repaired
# only for transition, so twice that reach serves them.
set clock_reach [ord::microns_to_dbu $cts_cluster_diameter]
set reset_reach [ord::microns_to_dbu [expr {2 * $cts_cluster_diameter}]]
set new_ties {}
set report_lines {}
foreach words [read_edits $build_dir/eco_edits.tcl] {
    lassign $words kind name pin root_kind root root_pin
    if {$kind ni {clock reset}} continue
    set iterm [find_iterm $name $pin]
    if {$kind eq "clock"} {
        set candidates [lmap entry $leaves {
            expr {[lindex $entry 2] eq [list $root_kind $root] ? [lrange $entry 0 1] : [continue]}
        }]
        if {[llength $candidates] == 0} {
            utl::error FLW 85 "no clock leaf under $root_kind $root"
        }
        set buffers [llength $added_buffers]
        set joined [join_tree $iterm $candidates $clock_reach eco_clock_leaf]
        if {[llength $added_buffers] > $buffers} {
            set buffer [lindex $added_buffers end]
            lappend leaves [list [[$buffer findITerm X] getNet] $buffer [list $root_kind $root]]
        }
    } elseif {$root_kind eq "tie"} {
        set net [ref_net [list tie $root $root_pin]]
        attach $iterm $net
        lappend new_ties [net_driver $net]
        set joined "new $root"
    } else {
        set joined [join_tree $iterm [reset_tree [find_iterm $root $root_pin]] $reset_reach eco_reset_buffer]
    }
    lappend report_lines [format "  %-40s %-8s %s" $name $pin $joined]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

foreach inst $new_ties {
    set load [[lindex [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0] getInst]
    $inst setLocation {*}[$load getLocation]
    $inst setPlacementStatus PLACED
}
set added [concat $added_buffers $new_ties]
set cleared 0
if {[llength $added] > 0} {
    set cleared [legalize_new $added]
}

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

set line [format "eco_clock  pins joined %d  buffers added %d  ties added %d  released nets taken up %d  nets changed %d" \
    [llength $report_lines] [llength $added_buffers] [llength $new_ties] $cleared [llength [touched_nets]]]
set report [open [report_file eco_4_clock.txt] w]
puts $report $line
puts $report [join $report_lines "\n"]
close $report
puts $line

# The netlist is checked against the patched synthesis before routing
write_verilog $build_dir/eco_4_clock.v
save_stage eco_4_clock
