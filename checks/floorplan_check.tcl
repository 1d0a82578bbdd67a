# ============================================================================
# floorplan_check.tcl
# Placed design held to floorplan and scan targets
# ============================================================================

# Usage: openroad -exit checks/floorplan_check.tcl with CHECK_ODB naming the
# placed database. Exits 1 on any miss, and on any object it can't find.

source flow/rxbb/setup.tcl

set odb_path $::env(CHECK_ODB)
set max_utilization [expr {[info exists ::env(CHECK_MAX_UTILIZATION)] ? $::env(CHECK_MAX_UTILIZATION) : 52.0}]
read_db $odb_path

set block  [ord::get_db_block]
set misses 0

proc miss {text} {
    global misses
    incr misses
    puts "MISS  $text"
}

proc ok {text} {
    puts "ok    $text"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Specification, section 7: a rectangle twice as long west to east as high
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set ratio [expr {$die_w / $die_h}]
if {abs($ratio - 2.0) > 0.002} {
    miss [format "outline %.2f x %.2f um has ratio %.4f, not 2:1" $die_w $die_h $ratio]
} else {
    ok [format "outline %.2f x %.2f um, ratio %.4f" $die_w $die_h $ratio]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells without fill, decap and tap, plus macros, over the core
set cell_area  0.0
set macro_area 0.0
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[string match "sg13g2_fill_*" [$master getName]] || [string match "sg13g2_decap_*" [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    # Release 1.3's spare flops are tied off and belong to no chain
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        incr spare_flops [expr {[$master isSequential] && ![string match "*lgcp*" [$master getName]]}]
        continue
    }
    if {[$master isSequential] && ![string match "*lgcp*" [$master getName]]} {
        lappend flops $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization > $max_utilization} {
    miss [format "utilization %.2f%% above %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $max_utilization $cell_area $macro_area $core_area]
} else {
    ok [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $cell_area $macro_area $core_area]
}

# ----------------------------------------------------------------------------
# Macro corner stacks
# ----------------------------------------------------------------------------

# Specification, section 7: instance, corner, place in its stack, orientation
set expected {
    u_profile_bank0 north_west 0 R0
    u_profile_bank1 north_west 1 MX
    u_profile_bank3 south_west 0 MX
    u_profile_bank2 south_west 1 R0
    u_result0       south_east 0 MX
    u_result1       south_east 1 R0
    u_code_table    north_east 0 R0
    u_timestamp_log north_east 1 MX
}
set channel 120.0
set halo    30.0
set tolerance 1.0

proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name/u_macro" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set macros {}
foreach {name corner place orientation} $expected {
    set inst [find_macro $name]
    if {$inst eq ""} {
        miss "macro $name not found"
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    set height [expr {$uy - $ly}]

    if {[$inst getOrient] ne $orientation} {
        miss "$name orientation [$inst getOrient], expected $orientation"
    }
    if {[string match *west $corner]} {
        set x_ok [expr {abs($lx - $core_lx) <= $tolerance}]
    } else {
        set x_ok [expr {abs($ux - $core_ux) <= $tolerance}]
    }
    # Place 0 sits in the corner, place 1 one channel further in
    if {[string match north* $corner]} {
        set top [expr {$core_uy - $place * ($height + $channel)}]
        set y_ok [expr {$place == 0 ? abs($uy - $core_uy) <= $tolerance : $uy <= $top + $tolerance}]
    } else {
        set bottom [expr {$core_ly + $place * ($height + $channel)}]
        set y_ok [expr {$place == 0 ? abs($ly - $core_ly) <= $tolerance : $ly >= $bottom - $tolerance}]
    }
    if {!$x_ok || !$y_ok} {
        miss [format "%s at (%.2f %.2f)-(%.2f %.2f) is not in the %s stack, place %d" $name $lx $ly $ux $uy $corner $place]
    } else {
        ok [format "%s %s in the %s stack at (%.2f %.2f)" $name [$inst getOrient] $corner $lx $ly]
    }
}

# Channels between the two SRAMs of each stack
foreach {first second} {u_profile_bank0 u_profile_bank1 u_profile_bank3 u_profile_bank2 u_result0 u_result1 u_code_table u_timestamp_log} {
    set a [find_macro $first]
    set b [find_macro $second]
    if {$a eq "" || $b eq ""} continue
    set gap [expr {max([um [[$a getBBox] yMin]], [um [[$b getBBox] yMin]]) - min([um [[$a getBBox] yMax]], [um [[$b getBBox] yMax]])}]
    if {abs($gap - $channel) > $tolerance} {
        miss [format "channel between %s and %s is %.2f um, not %.0f" $first $second $gap $channel]
    } else {
        ok [format "channel between %s and %s %.2f um" $first $second $gap]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell within the halo of an SRAM, except on its pin side, which
# faces the channel and holds the bank's logic.
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        set pins_north [expr {[$macro getOrient] eq "MX"}]
        set lx [expr {[um [$mbox xMin]] - $halo}]
        set ux [expr {[um [$mbox xMax]] + $halo}]
        set ly [expr {[um [$mbox yMin]] - ($pins_north ? $halo : 0.0)}]
        set uy [expr {[um [$mbox yMax]] + ($pins_north ? 0.0 : $halo)}]
        if {[um [$box xMax]] > $lx && [um [$box xMin]] < $ux && [um [$box yMax]] > $ly && [um [$box yMin]] < $uy} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] inside the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders} {
    miss "$intruders standard cells inside SRAM keep-outs"
} else {
    ok "no standard cell inside the SRAM keep-outs"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

# Specification, section 7, and the interface: west ADC, east MAC, north
# AXI, south scan
set pin_sides {
    west  {clk_core rst_core_n adc_*}
    east  {dec_* tx_trigger rpt_*}
    north {clk_cfg rst_cfg_n axi_* irq}
    south {scan_*}
}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set wrong_side 0
set wrong_layer 0
set unplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        miss "port $name has no side in the specification"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        incr unplaced
        miss "port $name has no pin"
        continue
    }
    incr counted
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $pin_layers} {
                incr wrong_layer
                miss "port $name on $layer"
            }
            set at [dict create \
                west  [expr {[$shape xMin] == [$die xMin]}] \
                east  [expr {[$shape xMax] == [$die xMax]}] \
                south [expr {[$shape yMin] == [$die yMin]}] \
                north [expr {[$shape yMax] == [$die yMax]}]]
            if {![dict get $at $side]} {
                incr wrong_side
                miss "port $name is not on the $side edge"
            }
        }
    }
}
if {!$wrong_side && !$wrong_layer && !$unplaced} {
    ok "$counted ports on their edges, on [join $pin_layers {, }]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1, TopMetal2
# left to the chip
if {$signal_layers ne {Metal1 Metal5}} {
    miss "flow signal layers are $signal_layers, not Metal1 to Metal5"
} else {
    ok "flow signal layers Metal1 to Metal5"
}
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $grid_layers} {
                lappend grid_layers $layer
            }
        }
    }
}
if {"TopMetal2" in $grid_layers} {
    miss "the power grid uses TopMetal2"
} elseif {"TopMetal1" ni $grid_layers || "Metal5" ni $grid_layers} {
    miss "the power grid lacks Metal5 or TopMetal1 straps ([join $grid_layers {, }])"
} else {
    ok "power grid on [join [lsort $grid_layers] {, }]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Specification, section 9: every flop a scan flop with asynchronous reset,
# eight chains on clk_core and one on clk_cfg
set plain 0
foreach inst $flops {
    if {![string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} {
        incr plain
        if {$plain <= 5} {
            puts "      [$inst getName] is a [[$inst getMaster] getName]"
        }
    }
}
if {$plain} {
    miss "$plain flops are not scan flops"
} else {
    ok "[llength $flops] flops, all scan flops, $spare_flops spare flops aside"
}
if {$scan_chains ne {clk_core 8 clk_cfg 1}} {
    miss "the flow plans scan chains $scan_chains, not eight on clk_core and one on clk_cfg"
} else {
    ok "flow plans eight chains on clk_core and one on clk_cfg"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
    puts "FLOORPLAN CHECK FAIL ($misses misses) on $odb_path"
    exit 1
}
puts "FLOORPLAN CHECK PASS on $odb_path"
