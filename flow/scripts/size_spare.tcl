# ============================================================================
# size_spare.tcl
# Release 1.3's last sizing on the routed extraction
# ============================================================================

# A copy of flow/scripts/size_lp.tcl (release 1.2's sizing of the last setup
# misses on the routed extraction) with one step more, marked "Release 1.3"
# below: each buf_1 that still switches slower than the threshold on the
# extraction at the slow corner is sized up, unless that takes the block's
# worst setup or hold slack below zero, or below its value before where it
# was already negative, and every signal net whose transition there is over
# the target gets a buffer at its driver. The routed repair buffers on the
# placement estimate, and one of its buf_1 read 1.50 ns on release 1.2's
# route.

source flow/lib/stage.tcl

load_stage 8_eco
read_kit_libraries $repair_corners
apply_dont_use
set_kit_rc $repair_corners
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_FUNC)]
if {$unmatched} {
    utl::error FLW 70 "$unmatched objects of the constraints not found"
}
# The extraction of the ECO's result, written by its report session
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/8_eco_$corner.spef
}
set block [ord::get_db_block]

# Paths below the target are sized. The target is the repairs' setup margin,
# which leaves room for the few nets that this stage routes again.
set size_target   $setup_margin
set size_min_gain 0.001
set size_max_moves 200

# Release 1.3: each signal net over 0.9 ns on the extraction at slow, at its
# driver or any load, 10% inside the sign-off's transition bar of 1.0 ns,
# gets this buffer at its driver. The repairs before this stage read the
# placement estimate, which in run full-1.3 left 49 pins over the bar on
# the route (1.59 ns at the worst, a mux4_1 driving a long wire).
set routed_transition_target 0.9
set transition_buffer sg13g2_buf_4

proc corner_slacks {label} {
    set line $label
    foreach corner $::repair_corners {
        set scene [sta::find_scene $corner]
        append line [format "  %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
            [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {min(0.0, [sta::worst_slack_scene $scene min]) * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    puts $line
    return $line
}

set summary_lines [list [corner_slacks "size extraction  "]]

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

set approved [approved_list approved]

# The next larger approved size of a cell's function, or nothing
proc next_size {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> base size]} {
        return ""
    }
    set best ""
    foreach cell $::approved {
        if {[regexp "^${base}_(\\d+)\$" $cell -> other] && $other > $size
                && ($best eq "" || $other < $best)} {
            set best $other
        }
    }
    return [expr {$best eq "" ? "" : "${base}_$best"}]
}

# Cells that drive the worst path to an endpoint, found from the endpoint
# back through the input with the least slack at each cell: no register,
# latch, clock gate, hold delay cell or clock net. (The points of a path
# that find_timing_paths returns crashed the session once a cell had been
# replaced, in PathExpanded::expand.)
proc critical_cells {endpoint} {
    set cells {}
    set pin $endpoint
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set driver [lindex $drivers 0]
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {sdfrbp|dfrbp|dllrq|dlhq|lgcp|RM_IHPSG13} $master]} break
        set db_net [[[sta::sta_to_db_inst $cell] findITerm [get_property $driver lib_pin_name]] getNet]
        if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} break
        if {![string match *dlygate* $master]} {
            lappend cells $cell
        }
        set next ""
        set least ""
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set slack [get_property $input slack_max]
            if {![string is double -strict $slack]} continue
            if {$least eq "" || $slack < $least} {
                set least $slack
                set next $input
            }
        }
        if {$next eq ""} break
        set pin $next
    }
    return $cells
}

proc worst_setup {} { return [sta::worst_slack_cmd max] }
proc worst_hold {}  { return [sta::worst_slack_cmd min] }

# Each round takes the worst endpoint below the target and tries one size
# step on each cell of its worst path. The step that gains the most on the
# endpoint is kept if the block's worst setup slack gets no worse and its
# worst hold slack stays at or above zero, or at its value before where that
# was negative.
set moves {}
set stuck {}
while {[llength $moves] < $size_max_moves} {
    set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
        -slack_max $size_target -sort_by_slack]
    set path ""
    foreach candidate $paths {
        if {[get_full_name [get_property $candidate endpoint]] ni $stuck} {
            set path $candidate
            break
        }
    }
    if {$path eq ""} break
    set endpoint [get_property $path endpoint]
    set endpoint_name [get_full_name $endpoint]
    set start_slack [get_property $endpoint slack_max]
    set setup_before [worst_setup]
    set hold_before [worst_hold]

    set best_gain $size_min_gain
    set best {}
    foreach cell [critical_cells $endpoint] {
        set master [get_property $cell ref_name]
        set larger [next_size $master]
        if {$larger eq ""} continue
        replace_cell $cell $larger
        set slack [get_property $endpoint slack_max]
        if {$slack - $start_slack > $best_gain && [worst_setup] >= $setup_before - 1e-13
                && [worst_hold] >= min(0.0, $hold_before) - 1e-13} {
            set best_gain [expr {$slack - $start_slack}]
            set best [list $cell $master $larger]
        }
        replace_cell $cell $master
    }
    if {$best eq {}} {
        lappend stuck $endpoint_name
        lappend summary_lines [format "size %s: %.3f ns, no size step gains" $endpoint_name $start_slack]
        continue
    }
    lassign $best cell master larger
    replace_cell $cell $larger
    lappend moves [list [get_full_name $cell] $master $larger]
    puts [format "size %s %s -> %s: %s %.3f -> %.3f ns" [get_full_name $cell] $master $larger \
        $endpoint_name $start_slack [get_property $endpoint slack_max]]
}
# Release 1.3: weak buffers on the extraction, outside the setup moves
set setup_moves [llength $moves]
set weak_left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1" || [$inst isDoNotTouch]} continue
    set pin [get_pins [$inst getName]/X]
    if {[get_property $pin slew_max] <= $routed_buffer_slew} continue
    set cell [get_cells [$inst getName]]
    set setup_before [worst_setup]
    set hold_before [worst_hold]
    set kept ""
    foreach larger {sg13g2_buf_2 sg13g2_buf_4} {
        replace_cell $cell $larger
        if {[worst_setup] < min(0.0, $setup_before) - 1e-13 || [worst_hold] < min(0.0, $hold_before) - 1e-13} break
        set kept $larger
        if {[get_property $pin slew_max] <= $routed_buffer_slew} break
    }
    if {$kept eq ""} {
        replace_cell $cell sg13g2_buf_1
        incr weak_left
        continue
    }
    replace_cell $cell $kept
    lappend moves [list [get_full_name $cell] sg13g2_buf_1 $kept]
}
lappend summary_lines [format "size %d weak buffers sized over %.2f ns, %d left" \
    [expr {[llength $moves] - $setup_moves}] $routed_buffer_slew $weak_left]

# Release 1.3: every signal net whose transition on the extraction at slow
# is over the target at its driver or any load gets a buffer at its driver.
# In run full-1.3 the sign-off's 1.0 ns bar failed on 49 pins, with 1.59 ns
# at the worst: mux4_1 gates, flops and hold delay cells driving long wires,
# none of which has a larger approved size. The test inputs are free, so
# that the scan enable tree is judged too.
set test_inputs [get_ports $test_ports]
unset_case_analysis $test_inputs
set slew_drivers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin is_clock]} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew < $routed_transition_target / 2} continue
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set load_slew [get_property $load slew_max]
            if {[string is double -strict $load_slew] && $load_slew > $slew} {
                set slew $load_slew
            }
        }
        if {$slew > $routed_transition_target} {
            lappend slew_drivers [list [$inst getName] [[$iterm getMTerm] getName] $slew]
        }
    }
}
set_case_analysis 0 $test_inputs
lappend summary_lines [format "size %d nets over %.2f ns get a %s at their driver" \
    [llength $slew_drivers] $routed_transition_target $transition_buffer]
foreach entry $slew_drivers {
    lappend summary_lines [format "size   %s/%s %.3f ns" {*}$entry]
}

# Release 1.4 (a block file flow/DESIGN/size.tcl sets sram_output_load):
# every SRAM output whose net on the extraction loads it with more than that
# gets the same buffer, beside the pin
set sram_drivers {}
if {[file exists flow/$::env(DESIGN)/size.tcl]} {
    source flow/$::env(DESIGN)/size.tcl
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [get_nets -of [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
            set load 0.0
            foreach scene [sta::scenes] {
                set load [expr {max($load, [$net capacitance $scene max])}]
            }
            if {$load > $sram_output_load} {
                lappend sram_drivers [list [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1e15}]]
            }
        }
    }
    lappend summary_lines [format "size %d SRAM outputs over %.0f fF get a %s beside the pin" \
        [llength $sram_drivers] [expr {$sram_output_load * 1e15}] $transition_buffer]
    foreach entry $sram_drivers {
        lappend summary_lines [format "size   %s/%s %.2f fF" {*}$entry]
    }
}
lappend summary_lines [format "size %d cells sized, %d endpoints left below %.3f ns" \
    [llength $moves] [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $size_target]] $size_target]
lappend summary_lines [corner_slacks "size sized       "]
foreach move [lrange $moves 0 [expr {$setup_moves - 1}]] {
    lappend summary_lines [format "size   %s %s -> %s" {*}$move]
}

# ----------------------------------------------------------------------------
# Legalization and route of the touched nets
# ----------------------------------------------------------------------------

# The sizes are put back and made again inside an incremental global route,
# so that the router sees only the final changes. Unchanged cells are
# locked through legalization, so only sized cells move.
foreach move $moves {
    lassign $move name master larger
    replace_cell [get_cells $name] $master
}
global_route -start_incremental
foreach move $moves {
    lassign $move name master larger
    replace_cell [get_cells $name] $larger
}
set sized [lmap move $moves {lindex $move 0}]

# Release 1.3: the transition buffers, each placed on its driver and
# legalized with the sized cells; the driver takes a new short net to it
set buffer_master [[ord::get_db] findMaster $transition_buffer]
set buffer_index 0
foreach entry [concat $slew_drivers $sram_drivers] {
    lassign $entry inst_name mterm_name slew
    set inst [$block findInst $inst_name]
    set driver [$inst findITerm $mterm_name]
    set net [$driver getNet]
    incr buffer_index
    while {[$block findInst transition_buffer_$buffer_index] ne "NULL"} {
        incr buffer_index
    }
    set name transition_buffer_$buffer_index
    set input_net [odb::dbNet_create $block ${name}_in]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $driver disconnect
    $driver connect $input_net
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    if {[[$inst getMaster] isBlock]} {
        lassign [$driver getAvgXY] found x y
        $buffer setOrient R0
    } else {
        lassign [$inst getLocation] x y
        $buffer setOrient [$inst getOrient]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sized $name
}
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getName] in $sized} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

set touched {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {$name in $sized}]
    if {[dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        set changed 1
        incr moved
    }
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [report_file 8_size_congestion.rpt]
global_connect
lappend summary_lines [format "size %d cells moved in legalization, %d nets routed again" \
    $moved [dict size $touched]]

set drc_report [report_file 8_size_drc.rpt]
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file [report_file 8_size_antenna.rpt]]
    if {$antennas == 0} break
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
}
set antennas [check_antennas -report_file [report_file 8_size_antenna.rpt]]

# Release 1.3: a weak buffer's new size whose nets still break an antenna
# rule after the rounds is taken back. The larger cell moved in
# legalization, its nets were routed anew, and in run full-1.3 the input
# net of one such buffer, 600 um long, kept a Metal2 run at a ratio of 238
# against 200 through both rounds of diodes. The buffer goes back to buf_1
# at its place in the ECO's database, where its nets were routed clean, and
# its nets are routed again.
set weak_taken_back 0
if {$antennas > 0} {
    set bad_nets {}
    set handle [open [report_file 8_size_antenna.rpt]]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net: (.+)$} [string trim $line] -> name]} {
            lappend bad_nets $name
        }
    }
    close $handle
    set back {}
    foreach move [lrange $moves $setup_moves end] {
        set inst [sta::sta_to_db_inst [get_cells [lindex $move 0]]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] in $bad_nets} {
                lappend back $move
                break
            }
        }
    }
    if {[llength $back]} {
        global_route -start_incremental
        set back_nets [dict create]
        foreach move $back {
            lassign $move name master larger
            set inst [sta::sta_to_db_inst [get_cells $name]]
            replace_cell [get_cells $name] $master
            lassign [dict get $before [$inst getName]] x y orient
            $inst setLocation $x $y
            $inst setOrient $orient
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set back_nets [$net getName] $net
                }
            }
            set moves [lsearch -all -inline -not -exact $moves $move]
            incr weak_taken_back
        }
        dict for {name net} $back_nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        check_placement -verbose
        global_route -end_incremental
        global_connect
        detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
        set antennas [check_antennas -report_file [report_file 8_size_antenna.rpt]]
    }
}
lappend summary_lines [format "size %d weak buffer sizes taken back for antenna rules" $weak_taken_back]

# ----------------------------------------------------------------------------
# Save and reports
# ----------------------------------------------------------------------------

save_stage 8_size

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $handle
}
lappend summary_lines [format "size DRC violations %d  antenna violations %d" $violations $antennas]

set summary [open [report_file size_summary.txt] w]
puts $summary [join $summary_lines "\n"]
close $summary
