# ============================================================================
# eco_netlist.tcl
# Patched cones brought into the released database
# ============================================================================

source flow/lib/stage.tcl
source flow/scripts/eco_edits.tcl

read_db $::env(ECO_RELEASE)/final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# New registers and cells, and the endpoints that they drive. Clock and
# reset pins wait for the clock stage, where the trees are at hand.
set added {}
set reconnected 0
set removed_registers {}
set removed [dict create]
set sweep_nets {}
foreach words [read_edits $build_dir/eco_edits.tcl] {
    set args [lrange $words 1 end]
    switch [lindex $words 0] {
        register -
        cell {
            lassign $args name master
            if {[$block findInst $name] ne "NULL"} {
                utl::error FLW 70 "$name is already in the database"
            }
            set inst [odb::dbInst_create $block [master_of $master] $name]
            lappend added $inst
        }
        connect -
        reconnect {
            lassign $args name pin
            set iterm [find_iterm $name $pin]
            set previous [$iterm getNet]
            if {$previous ne "NULL"} {
                lappend sweep_nets [$previous getName]
            }
            attach $iterm [ref_net [lrange $args 2 end]]
            if {[lindex $words 0] eq "reconnect"} {
                incr reconnected
            }
        }
        drive {
            lassign $args port
            lappend sweep_nets [[drive_port $port [lrange $args 1 end]] getName]
            incr reconnected
        }
        remove {
            lappend removed_registers [lindex $args 0]
        }
    }
}

# ----------------------------------------------------------------------------
# Registers taken out
# ----------------------------------------------------------------------------

# A register that the patched design no longer has leaves its chain: the
# scan input that its output reaches, directly or through a hop buffer,
# moves to its own scan input's net. Its other loads belong to cones that
# the sweep below takes out.
set removed_outputs {}
foreach name $removed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 71 "register $name not found"
    }
    set scan_net [[$inst findITerm SCD] getNet]
    set output [$inst findITerm Q]
    if {[$output getNet] ne "NULL"} {
        lappend removed_outputs [[$output getNet] getName]
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {[[$load getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [$load_inst getName]]
                    || ([regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$load_inst getMaster] getName]]
                        && [scan_successor [$load_inst getFirstOutput]] ne "")} {
                attach $load $scan_net
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            touch_net $net
            lappend sweep_nets [$net getName]
        }
    }
    dict incr removed [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates left without loads go, back through their fan-in. Clock tree cells,
# ties, fill, diodes, registers, clock gates and macros stay, and a scan hop
# buffer still has its scan input as a load. A diode is no load, so it stays
# on the net that it guarded.
proc real_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
            incr loads
        }
    }
    return $loads
}

proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        return 0
    }
    if {[regexp {^sg13g2_(tie|fill|decap|antenna|sighold|s?lgcp|s?dfr|dl)} [$master getName]]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {[llength [$net getBTerms]] > 0 || [real_loads $net] > 0} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set sweep_nets [lsort -unique $sweep_nets]
while {[llength $sweep_nets] > 0} {
    set sweep_nets [lassign $sweep_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![sweepable $inst]} continue
        dict incr removed [[$inst getMaster] getName]
        foreach pin [$inst getITerms] {
            set other [$pin getNet]
            if {$other ne "NULL" && ![$other isSpecial]} {
                lappend sweep_nets [$other getName]
                touch_net $other
            }
        }
        odb::dbInst_destroy $inst
        break
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::eco_touched $name
        odb::dbNet_destroy $net
    }
}

# Whatever read a removed register must have gone with the sweep
foreach name $removed_outputs {
    set net [$block findNet $name]
    if {$net ne "NULL" && [real_loads $net] > 0} {
        utl::error FLW 72 "[real_loads $net] loads of removed register output $name remain"
    }
}
set empty {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend empty $net
    }
}
foreach net $empty {
    dict unset ::eco_touched [$net getName]
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

set report [open [report_file eco_1_netlist.txt] w]
set counts [dict create]
foreach inst $added {
    dict incr counts [[$inst getMaster] getName]
}
puts $report [format "eco_netlist  cells added %d  cells removed %d  endpoints reconnected %d  nets changed %d" \
    [llength $added] [tcl::mathop::+ 0 {*}[dict values $removed]] $reconnected [llength [touched_nets]]]
foreach master [lsort [dict keys $counts]] {
    puts $report [format "  added    %-28s %5d" $master [dict get $counts $master]]
}
foreach master [lsort [dict keys $removed]] {
    puts $report [format "  removed  %-28s %5d" $master [dict get $removed $master]]
}
close $report
puts [format "eco_netlist  cells added %d  cells removed %d  endpoints reconnected %d  nets changed %d" \
    [llength $added] [tcl::mathop::+ 0 {*}[dict values $removed]] $reconnected [llength [touched_nets]]]

save_stage eco_1_netlist
