# ============================================================================
# eco_edits.tcl
# Edit list and netlist changes shared by the ECO stages
# ============================================================================

# One edit a line, each a Tcl list, as written by scripts/eco_cones.py
proc read_edits {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    return [lmap line $lines {expr {[string trim $line] eq "" ? [continue] : $line}}]
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 73 "no master $name"
    }
    return $master
}

proc find_iterm {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 74 "instance $name not found"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 75 "$name has no pin $pin"
    }
    return $iterm
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# The scan input that a chain element's output reaches through hop
# buffers and delay cells: the next flop's SCD or the scan output buffer
proc scan_successor {iterm} {
    set found {}
    set queue [list [$iterm getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [$inst getName]]} {
                lappend found $load
            } elseif {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    if {[llength $found] > 1} {
        utl::error FLW 79 "[[$iterm getInst] getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# A net whose pins change loses its wire and guides, so that the route
# stage finds it unrouted
set ::eco_touched [dict create]
proc touch_net {net} {
    if {[$net isSpecial]} return
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    dict set ::eco_touched [$net getName] 1
}

proc touched_nets {} {
    return [dict keys $::eco_touched]
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        touch_net [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch_net $net
}

proc new_net {name {type SIGNAL}} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
    }
    return $net
}

# A reference of the edit list as a net: a new net, the net of an existing
# pin or port, or a tie cell of its own for the pin that asks for it
set ::eco_ties 0
proc ref_net {ref} {
    set block [ord::get_db_block]
    lassign $ref kind first second
    switch $kind {
        net {
            return [new_net $first]
        }
        pin {
            set iterm [find_iterm $first $second]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [new_net "eco_net_[$iterm getId]"]
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL"} {
                utl::error FLW 76 "port $first not found"
            }
            return [$bterm getNet]
        }
        tie {
            set name eco_tie_[incr ::eco_ties]
            set inst [odb::dbInst_create $block [master_of $first] $name]
            set net [new_net ${name}_net]
            [$inst findITerm $second] connect $net
            return $net
        }
    }
    utl::error FLW 77 "unknown reference $ref"
}

# A port takes the new driver's net. Its old pins move to a net of their
# own, which is returned for the sweep. A port fed straight from an
# existing net gets a buffer.
proc drive_port {port ref} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set old [new_net eco_port_[$bterm getId]]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $old
    }
    touch_net $port_net
    if {[lindex $ref 0] eq "net"} {
        set source [ref_net $ref]
        foreach iterm [$source getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        odb::dbNet_destroy $source
    } else {
        set buffer [odb::dbInst_create $block [master_of $::scan_port_buffer] eco_port_buffer_[$bterm getId]]
        [$buffer findITerm A] connect [ref_net $ref]
        [$buffer findITerm X] connect $port_net
        touch_net [[$buffer findITerm A] getNet]
    }
    return $old
}

# Legalization of the new cells alone: every other placed cell is locked
# around the detailed placer and gets its status back after it.
proc legalize_new {new} {
    set names [dict create]
    foreach inst $new {
        dict set names [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            lappend held [list $inst $status [$inst getLocation] [$inst getOrient]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set moved 0
    foreach entry $held {
        lassign $entry inst status location orient
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
        }
    }
    if {$moved > 0} {
        utl::error FLW 83 "$moved held cells moved in legalization"
    }
    check_placement -verbose
    global_connect
    foreach inst $new {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                touch_net [$iterm getNet]
            }
        }
    }
    return [clear_wires_under $new]
}

# Released wires on Metal1 and Metal2 across the new cells are taken up,
# and the count of their nets returned. Left in place, they shorted with
# the new cells' pins and blocked their access, and the router had not
# cleared them after three passes (12,723 violations, 5,423 new cells).
proc clear_wires_under {insts} {
    set bin [ord::microns_to_dbu 20]
    set grid [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict lappend grid $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $paths begin [$net getWire]
        set found 0
        while {!$found && [$paths getNextPath $path]} {
            while {!$found && [$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {[$layer getName] ni {Metal1 Metal2}} continue
                set x_min [$shape xMin]
                set y_min [$shape yMin]
                set x_max [$shape xMax]
                set y_max [$shape yMax]
                for {set x [expr {$x_min / $bin}]} {!$found && $x <= $x_max / $bin} {incr x} {
                    for {set y [expr {$y_min / $bin}]} {!$found && $y <= $y_max / $bin} {incr y} {
                        if {![dict exists $grid $x,$y]} continue
                        foreach box [dict get $grid $x,$y] {
                            lassign $box left bottom right top
                            if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
                                set found 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$found} {
            touch_net $net
            incr cleared
        }
    }
    return $cleared
}

# The database keeps the synthesis hierarchy, and the timer finds a cell
# named u_unit/cell through the module instance u_unit. New cells of a unit
# that release 1.0 did not have (u_frame_marker) had no such instance, so
# their cells and nets were missing from every parasitics read back (over
# 2,000 warnings, setup -10.4 ns on the first ECO repair, run eco-r3). A
# module instance of that name is made for each such unit, and the names of
# those made are returned.
proc make_unit_instances {} {
    set block [ord::get_db_block]
    set top [$block getTopModule]
    set prefixes [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set slash [string first / $name]
        if {$slash > 0 && [string index $name [expr {$slash - 1}]] ne "\\"} {
            dict set prefixes [string range $name 0 [expr {$slash - 1}]] 1
        }
    }
    set made {}
    foreach prefix [lsort [dict keys $prefixes]] {
        if {[$top findModInst $prefix] ne "NULL"} continue
        set module [odb::dbModule_create $block "eco_$prefix"]
        odb::dbModInst_create $top $module $prefix
        lappend made $prefix
    }
    return $made
}
