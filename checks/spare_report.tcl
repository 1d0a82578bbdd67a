# ============================================================================
# spare_report.tcl
# Spare cell facts of one database
# ============================================================================

# Run by checks/spare_report.py, which reads the facts and gives the
# verdict. With SPARE_BAD_ODB set, the script writes a deliberately broken
# copy of the database for the report's self-test instead.

source flow/lib/kit.tcl
source $::env(SPARE_SETUP)
source $::env(SPARE_PLAN)

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# ----------------------------------------------------------------------------
# Broken copy for the self-test
# ----------------------------------------------------------------------------

# Each case takes a spare of its own cluster, so that every case is named
# by its own miss. The dont_touch and placement marks are lifted for each
# edit and set again, because the database refuses edits of dont_touch
# objects and the report must see the edit itself, not a missing mark.
proc logic_near {inst} {
    lassign [center $inst] x y
    set best ""
    set best_distance inf
    foreach other [[ord::get_db_block] getInsts] {
        set master [$other getMaster]
        if {[is_spare $other] || [$master getType] ne "CORE" || [$master isBlock]} continue
        if {[regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]} continue
        lassign [center $other] to_x to_y
        set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

proc find_spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 91 "no spare $name in $::env(SPARE_ODB)"
    }
    $inst setDoNotTouch 0
    return $inst
}

if {[info exists ::env(SPARE_BAD_ODB)]} {
    set inst [find_spare spare_c03_nand2_1_0]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [ord::microns_to_dbu 4.8]}] $y
    $inst setPlacementStatus $status
    $inst setDoNotTouch 1
    puts "spare_bad moved    spare_c03_nand2_1_0 by 4.8 um along x"

    set inst [find_spare spare_c08_a21oi_2_0]
    $inst swapMaster [[ord::get_db] findMaster sg13g2_a21oi_1]
    $inst setDoNotTouch 1
    puts "spare_bad resized  spare_c08_a21oi_2_0 to sg13g2_a21oi_1"

    set inst [find_spare spare_c13_xor2_1_0]
    set tie_nets {}
    foreach iterm [signal_iterms $inst] {
        if {[$iterm getNet] ne "NULL"} {
            lappend tie_nets [$iterm getNet]
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts "spare_bad removed  spare_c13_xor2_1_0"

    set inst [find_spare spare_c20_nor2_1_1]
    set logic [logic_near $inst]
    set logic_net ""
    foreach iterm [signal_iterms $logic] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set logic_net [$iterm getNet]
        }
    }
    if {$logic_net eq ""} {
        utl::error FLW 92 "no output net on [$logic getName]"
    }
    set iterm [$inst findITerm A]
    set tie_net [$iterm getNet]
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $logic_net
    $tie_net setDoNotTouch 1
    $inst setDoNotTouch 1
    puts "spare_bad input    spare_c20_nor2_1_1/A on logic net [$logic_net getName]"

    set tie [find_spare spare_c27_tie_0]
    set tie_net [[$tie findITerm L_LO] getNet]
    set logic [logic_near $tie]
    set load ""
    foreach iterm [signal_iterms $logic] {
        if {[$iterm isInputSignal]} {
            set load $iterm
            break
        }
    }
    if {$load eq ""} {
        utl::error FLW 93 "no input on [$logic getName]"
    }
    $tie_net setDoNotTouch 0
    $load disconnect
    $load connect $tie_net
    $tie_net setDoNotTouch 1
    $tie setDoNotTouch 1
    puts "spare_bad tie load [$tie_net getName] drives [$logic getName]/[[$load getMTerm] getName]"

    write_db $::env(SPARE_BAD_ODB)
    exit
}

# ----------------------------------------------------------------------------
# Settings and plan
# ----------------------------------------------------------------------------

set dump [open $::env(SPARE_DUMP) w]
puts $dump "database $::env(SPARE_ODB)"
puts $dump "block [$block getName] [$block getDbUnitsPerMicron]"

foreach {kind count} $spare_kinds {
    puts $dump "setup kind $kind $count"
}
puts $dump "setup tie $spare_tie"
puts $dump "setup fanout $spare_tie_fanout"

set spare_masters [list $spare_tie]
foreach {cluster cluster_center serves cells} $spare_clusters {
    puts $dump "cluster $cluster [join $cluster_center] [join $serves]"
    foreach cell $cells {
        puts $dump "plan $cluster [join $cell]"
        lappend spare_masters [lindex $cell 1]
    }
}

# ----------------------------------------------------------------------------
# Spare cells and their nets
# ----------------------------------------------------------------------------

foreach name [lsort -unique $spare_masters] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    puts $dump "master $name [$master getWidth] [$master getHeight] [join [$master getOrigin]]"
}

# Every net on a spare's pin, and every net of a spare's name
set nets [dict create]
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    puts $dump "spare [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]"
    foreach iterm [signal_iterms $inst] {
        set mterm [$iterm getMTerm]
        puts $dump "pin [$inst getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] [net_name $iterm]"
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    puts $dump "net $name [$net isDoNotTouch] [$net getSigType]"
    foreach iterm [$net getITerms] {
        puts $dump "netpin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType]"
    }
    foreach bterm [$net getBTerms] {
        puts $dump "netport $name [$bterm getName]"
    }
}

# ----------------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[is_spare $inst]} continue
    set master [$inst getMaster]
    set type [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
    puts $dump "cell [$inst getName] [$master getName] $type [join [center $inst]]"
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# Forward from the clock ports through buffers, inverters and the clock
# gates' outputs, to the clock pins of flops, latches and SRAMs. Nets that
# the clock tree builder marked as clock nets count too.
proc forward_nets {roots follow} {
    set reached [dict create]
    set pending $roots
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $reached [$net getName]]} continue
        dict set reached [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach output [$follow $iterm] {
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict keys $reached]
}

proc clock_follow {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return {}
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        return [expr {$pin eq "CLK" ? [list [$inst findITerm GCLK]] : {}}]
    }
    foreach clock_pin {CLK GATE GATE_N} {
        if {[$master findMTerm $clock_pin] ne "NULL"} {
            return {}
        }
    }
    set outputs {}
    foreach output [signal_iterms $inst] {
        if {[$output isOutputSignal]} {
            lappend outputs $output
        }
    }
    return $outputs
}

set clock_roots {}
foreach port $::env(SPARE_CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts $dump "clockport $port -"
        continue
    }
    puts $dump "clockport $port [[$bterm getNet] getName]"
    lappend clock_roots [$bterm getNet]
}
set clock_nets [forward_nets $clock_roots clock_follow]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
foreach name [lsort -unique $clock_nets] {
    puts $dump "clocknet $name"
}

# ----------------------------------------------------------------------------
# Scan paths
# ----------------------------------------------------------------------------

# Forward from the scan inputs through the scan inputs (SCD) of the flops,
# and through the buffers, inverters and delay cells between them
proc scan_follow {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return {}
    }
    set inputs 0
    set outputs {}
    foreach other [signal_iterms $inst] {
        if {[$other isInputSignal]} {
            incr inputs
        } elseif {[$other isOutputSignal]} {
            lappend outputs $other
        }
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        puts $::dump "scanflop [$inst getName]"
        return $outputs
    }
    return [expr {$inputs == 1 ? $outputs : {}}]
}

set scan_roots {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    puts $dump "scanport [$bterm getName] [[$bterm getNet] getName]"
    lappend scan_roots [$bterm getNet]
}
foreach name [forward_nets $scan_roots scan_follow] {
    puts $dump "scannet $name"
}

puts $dump "end"
close $dump
puts "spare_report: facts of $::env(SPARE_ODB) written"
