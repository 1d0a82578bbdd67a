# ============================================================================
# clock.tcl
# Release 1.2 leaf buffers and port register alignment
# ============================================================================

# Sourced by the clock tree stage after release 1.0's trees (flow/rxbb/clock.tcl),
# whose procedures add_delay and delay_to_target it uses.

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

# The gated groups of release 1.2 have few flops spread along the die, and
# the tree builder drove some of them from leaves 600 to 850 um long. In
# run lp-1 three first path flops reached 226 ps of clock slew at typ
# against 150 ps. Flops farther than clock_leaf_reach from their leaf
# buffer get a buffer of their own next to them, one for each group of
# flops that fits in a square of that size.
set clock_leaf_reach 150
set leaf_buffers 0

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue

    lassign [$driver getAvgXY] - driver_x driver_y
    set reach [ord::microns_to_dbu $clock_leaf_reach]
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {![string match sg13g2_sdfrbp_* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] - x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far [list $x $y $iterm]
        }
    }
    if {![llength $far]} continue

    # Groups along x, each within the reach in both directions
    set groups {}
    foreach entry [lsort -integer -index 0 $far] {
        lassign $entry x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] x_min x_max y_min y_max members
            if {max($x_max, $x) - min($x_min, $x) <= $reach && max($y_max, $y) - min($y_min, $y) <= $reach} {
                lset groups $index [list [expr {min($x_min, $x)}] [expr {max($x_max, $x)}] \
                    [expr {min($y_min, $y)}] [expr {max($y_max, $y)}] [concat $members [list $entry]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $x $y $y [list $entry]]
        }
    }

    foreach group $groups {
        lassign $group x_min x_max y_min y_max members
        set loads [lmap entry $members {
            set iterm [lindex $entry 2]
            get_pins [[$iterm getInst] getName]/CLK
        }]
        set location [list [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]] \
                           [ord::dbu_to_microns [expr {($y_min + $y_max) / 2}]]]
        insert_buffer -net [get_nets -of [lindex $loads 0]] -load_pins $loads -buffer_cell $cts_buffers \
            -location $location -buffer_name clock_leaf_[incr leaf_buffers]
    }
}
puts "clock  $leaf_buffers leaf buffers for flops beyond $clock_leaf_reach um of their leaf"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port register alignment
# ----------------------------------------------------------------------------

# The port registers of one clock must lie within 0.35 ns of each other
# (specification, section 5.1). Behind the new gates some arrive later than
# the free tree's, and in run lp-1 clk_core's spread 0.404 ns at slow.
# Port registers earlier than the latest by more than port_register_window
# get delay buffers ahead of their clock pins, one chain for each leaf.
# The window leaves room for the route, which added about 0.05 ns in lp-1.
set port_register_window 0.20

proc port_signal_ports {ports} {
    set kept {}
    foreach port $ports {
        set name [get_full_name $port]
        set skipped 0
        foreach pattern {clk_core clk_cfg rst_core_n rst_cfg_n scan_en scan_mode scan_in* scan_out*} {
            incr skipped [string match $pattern $name]
        }
        if {!$skipped} {
            lappend kept $port
        }
    }
    return $kept
}

proc port_register_pins {clock} {
    set clocked {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
            dict set clocked [get_full_name $cell] 1
        }
    }
    set pins [concat \
        [get_fanout -from [port_signal_ports [all_inputs]] -endpoints_only -flat] \
        [get_fanin -to [port_signal_ports [all_outputs]] -startpoints_only -flat]]
    set cells {}
    foreach pin $pins {
        if {[catch {get_property $pin lib_pin_name} name] || $name ni {D CLK}} continue
        set cell [get_full_name [get_cells -of $pin]]
        if {[dict exists $clocked $cell]} {
            dict set cells $cell 1
        }
    }
    return [lmap cell [dict keys $cells] {get_pins $cell/CLK}]
}

proc earliest_arrival {pins} {
    return [lindex [lsort -real [dict get [pin_arrivals $pins] slow]] 0]
}

foreach clock {clk_core clk_cfg} {
    set pins [port_register_pins $clock]
    set times [dict get [pin_arrivals $pins] slow]
    set latest [lindex [lsort -real $times] end]
    set floor [expr {$latest - $port_register_window}]

    set early {}
    foreach pin $pins time $times {
        if {$time < $floor} {
            dict lappend early [get_full_name [get_nets -of $pin]] $pin
        }
    }
    puts [format "clock  %s: %d port registers, %.3f to %.3f ns at slow, %d nets with early ones" \
        $clock [llength $pins] [lindex [lsort -real $times] 0] $latest [dict size $early]]

    dict for {net loads} $early {
        set sum_x 0
        set sum_y 0
        foreach pin $loads {
            lassign [[sta::sta_to_db_inst [get_cells -of $pin]] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        delay_to_target [list earliest_arrival $loads] 1 $floor $loads port_delay $location
    }
}
