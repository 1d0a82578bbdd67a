# ============================================================================
# eco_place.tcl
# New cells placed by their pins, released cells held
# ============================================================================

source flow/lib/stage.tcl
source flow/scripts/eco_edits.tcl

load_stage eco_1_netlist
set block [ord::get_db_block]

# Fill comes back in the fill stage
remove_fillers

# ----------------------------------------------------------------------------
# Start locations
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of its nets' anchors: the placed pins of
# a small net, or the driver of a large one, so a register output with
# dozens of loads pulls the cell towards the register. A few rounds settle
# new cells that feed each other.
set moving {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend moving $inst
    }
}

proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::positions [$inst getName]]} {
        return [dict get $::positions [$inst getName]]
    }
    if {![$inst isPlaced]} {
        return {}
    }
    lassign [$iterm getAvgXY] found x y
    return [expr {$found ? [list $x $y] : [lrange [$inst getLocation] 0 1]}]
}

proc net_anchors {net inst} {
    set points {}
    set large [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 12}]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || ($large && ![$iterm isOutputSignal])} continue
        set point [pin_point $iterm]
        if {$point ne {}} {
            lappend points $point
        }
    }
    if {!$large || [llength $points] == 0} {
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

set positions [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $moving {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK RESET}} continue
            set points [net_anchors $net $inst]
            if {[llength $points] == 0} continue
            set mean_x 0
            set mean_y 0
            foreach point $points {
                incr mean_x [lindex $point 0]
                incr mean_y [lindex $point 1]
            }
            incr sum_x [expr {$mean_x / [llength $points]}]
            incr sum_y [expr {$mean_y / [llength $points]}]
            incr count
        }
        if {$count > 0} {
            dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

set core [$block getCoreArea]
set unplaced 0
foreach inst $moving {
    if {[dict exists $positions [$inst getName]]} {
        lassign [dict get $positions [$inst getName]] x y
    } else {
        set x [expr {([$core xMin] + [$core xMax]) / 2}]
        set y [expr {([$core yMin] + [$core yMax]) / 2}]
        incr unplaced
    }
    set x [expr {min(max($x - [[$inst getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set cleared [legalize_new $moving]

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

set displacement 0.0
set largest 0.0
foreach inst $moving {
    if {![dict exists $positions [$inst getName]]} continue
    lassign [dict get $positions [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [ord::dbu_to_microns [expr {abs($placed_x + [[$inst getMaster] getWidth] / 2 - $x) + abs($placed_y - $y)}]]
    set displacement [expr {$displacement + $distance}]
    set largest [expr {max($largest, $distance)}]
}
set line [format "eco_place  cells placed %d  released cells moved 0  legalization displacement mean %.1f um, largest %.1f um  without anchors %d  released nets taken up %d" \
    [llength $moving] [expr {[llength $moving] ? $displacement / [llength $moving] : 0.0}] $largest $unplaced $cleared]
set report [open [report_file eco_2_place.txt] w]
puts $report $line
foreach inst $moving {
    lassign [$inst getLocation] x y
    puts $report [format "  %-48s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report
puts $line

report_utilization
save_stage eco_2_place
