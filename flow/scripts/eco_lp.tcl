# ============================================================================
# eco_lp.tcl
# Routed clock trim and timing repair of release 1.2
# ============================================================================

source flow/lib/stage.tcl
source flow/scripts/clocks.tcl

load_stage 8_route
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
set_repair_limits
set test_inputs [get_ports $test_ports]
set block [ord::get_db_block]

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

# ----------------------------------------------------------------------------
# Repairs at their cause
# ----------------------------------------------------------------------------

# Three classes were left by run signoff-4, each where the placement
# estimate of the design and timing repairs misses the routed wire:
# recovery into the bank 1 channel through buf_2 and buf_4 cells driving
# 200 to 260 fF round the north-west stack; an SRAM input at 0.800 ns
# against its 0.595 ns limit and an SRAM output at 67.1 fF against 64 fF,
# both on nets that route round the SRAM's edge; and a mouth clock root that
# the tree stage gave 16 loads against the fanout limit of 8.

# Buffers of the reset trees, leaves first, from each synchronizer's output
# through buffers and the scan bypass multiplexers.
proc reset_tree_buffers {pattern} {
    set block [ord::get_db_block]
    set order {}
    set queue {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set q [$inst findITerm Q]
            if {$q ne "NULL" && [$q getNet] ne "NULL"} {
                lappend queue [$q getNet]
            }
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_\d+$} $master]} {
                lappend order $inst
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_mux2_\d+$} $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return [lreverse $order]
}

# Buffers of the reset trees that lie on a path within the margin are
# sized up by powers of two until their output slew at the slow corner would
# be at most the target, the load taken as fixed. Rounds repeat on the new
# timing, the buffers nearest the synchronizer first.
proc size_reset_trees {pattern margin target rounds} {
    set sized 0
    set tree [lreverse [reset_tree_buffers $pattern]]
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        foreach inst $tree {
            set pin [get_pins [$inst getName]/X]
            if {[get_property $pin slack_max] >= $margin} continue
            regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> strength
            set slew [get_property $pin slew_max]
            set wanted $strength
            while {$slew * $strength / $wanted > $target && $wanted < 16} {
                set wanted [expr {$wanted * 2}]
            }
            if {$wanted > $strength} {
                replace_cell [get_cells [$inst getName]] sg13g2_buf_$wanted
                incr changed
            }
        }
        incr sized $changed
        if {$changed == 0} break
    }
    return $sized
}

# SRAM signal pins whose routed slew or load comes within the given share
# of the pin's limit
proc sram_pins_near_limits {slew_limit cap_limit} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal]} {
                if {[get_property $pin slew_max] > $slew_limit} {
                    lappend pins [list $iterm input]
                }
            } elseif {[$iterm isOutputSignal]} {
                set cap [sta::Net_capacitance [sta::find_net [$net getName]] [sta::cmd_scene] max]
                if {$cap > $cap_limit} {
                    lappend pins [list $iterm output]
                }
            }
        }
    }
    return $pins
}

# A buffer at each listed SRAM pin: an input gets its own buffer beside the
# pin, an output drives the rest of its net through one.
proc buffer_sram_pins {pins input_cell output_cell} {
    set index 0
    foreach entry $pins {
        lassign $entry iterm direction
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set net [get_nets -of $pin]
        lassign [$iterm getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr index
        if {$direction eq "input"} {
            set buffer [insert_buffer -load_pins $pin -buffer_cell $input_cell \
                -location $location -buffer_name sram_pin_buffer_$index]
        } else {
            set loads [get_pins -of $net -filter "direction == input"]
            set buffer [insert_buffer {*}[expr {[llength $loads] > 1 ? [list -net $net] : {}}] \
                -load_pins $loads -buffer_cell $output_cell \
                -location $location -buffer_name sram_pin_buffer_$index]
        }
        set created [[ord::get_db_block] findInst [get_full_name $buffer]]
        if {$created eq "NULL"} {
            utl::error FLW 61 "buffer at [$inst getName]/[[$iterm getMTerm] getName] not found"
        }
        touch_inst $created
    }
    return $index
}

# A clock buffer that drives more than the fanout limit gets copies of
# itself on the same input, each taking a share of its loads in order of x.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        set input [$inst findITerm A]
        if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $limit} continue
        set loads [lsort -command {apply {{a b} {
            expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set group 1} {$group < $groups} {incr group} {
            set name [$inst getName]_split_$group
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            $copy setLocation {*}[$inst getLocation]
            $copy setOrient [$inst getOrient]
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [$input getNet]
            [$copy findITerm X] connect $copy_net
            foreach iterm [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                $iterm disconnect
                $iterm connect $copy_net
            }
            touch_inst $copy
            incr split
        }
        touch_inst $inst
    }
    return $split
}

extract_corners $build_dir/8_eco_routed $repair_corners

set summary_lines [list [corner_slacks "eco  routed      "]]

# ----------------------------------------------------------------------------
# clk_cfg trim
# ----------------------------------------------------------------------------

# The clk_cfg root delay was set on the tree's placement estimate. On the
# routed extraction it is trimmed, a delay buffer at a time, towards the
# clk_core registers that exchange data with clk_cfg, at the slow corner.
set cfg_registers [clock_registers clk_cfg]
set crossing_registers [crossing_registers $cfg_registers clk_core]
proc cfg_offset {corner} {
    return [expr {[dict get [arrival_spread $::cfg_registers $corner] mean] \
        - [dict get [arrival_spread $::crossing_registers $corner] mean]}]
}

set touched_nets {}
proc touch_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend ::touched_nets [[$iterm getNet] getName]
        }
    }
}

set offset [cfg_offset slow]
set delays [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match cfg_clock_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
# One buf_8 at the clk_cfg root moves its registers by about 0.094 ns at
# the slow corner (run signoff-1, the tree's log)
set trim [expr {int(round($offset / 0.094))}]
lappend summary_lines [format "eco  clk_cfg against clk_core, slow %+.3f ns, fast %+.3f ns, %d delay buffers, trim %d" \
    $offset [cfg_offset fast] [llength $delays] $trim]

# Delay buffers come out by moving the loads of the last one onto the input
# of the first one taken out.
if {$trim > 0} {
    set removed [lrange $delays end-[expr {min($trim, [llength $delays]) - 1}] end]
    set first [$block findInst [lindex $removed 0]]
    set last  [$block findInst [lindex $removed end]]
    if {$first eq "NULL" || $last eq "NULL"} {
        utl::error FLW 50 "clk_cfg delay buffers not found by name"
    }
    set target [[$first findITerm A] getNet]
    foreach iterm [[[$last findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    lappend touched_nets [$target getName]
    set inner {}
    foreach name $removed {
        set inst [$block findInst $name]
        lappend inner [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
    }
    foreach net $inner {
        odb::dbNet_destroy $net
    }
} elseif {$trim < 0} {
    set root_net [[$block findBTerm clk_cfg] getNet]
    set loads [lmap iterm [$root_net getITerms] {
        expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
    }]
    set location [lmap value [[lindex [[$root_net getITerms] 0] getInst] getLocation] {ord::dbu_to_microns $value}]
    for {set index 1} {$index <= -$trim} {incr index} {
        set net [get_nets -of [lindex $loads 0]]
        insert_buffer -net $net -load_pins $loads -buffer_cell $clock_delay_buffer -location $location \
            -buffer_name cfg_clock_trim_$index
        touch_inst [$block findInst cfg_clock_trim_$index]
    }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Cells in place before the repair stay where they are, so that only new
# and resized cells move in legalization.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Late port registers
# Every port register must be clocked within 0.5 ns of its clock's mean at
# the slow corner, and the chain tails that drive scan_out count as port
# registers in functional mode too. In run lp-2 the tail of chain 4
# (u_receive_sequencer/acq_start) sat behind a leaf buffer, 516 um from its
# leaf, and arrived 0.529 ns after the mean. A port register later than
# the mean by more than late_register_limit gets a buffer of its own beside
# it, fed from the lowest net of its tree whose driver's output arrives by
# late_register_target after the mean, less the new buffer and its wire
# (late_register_buffer), never above a clock gate or a port. Fed straight
# from that net, the register's clock pin reached 0.24 ns of slew at slow.
set late_register_limit  0.35
set late_register_target 0.25
set late_register_buffer 0.15

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc db_pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [dict get [pin_arrivals [list $pin]] slow]
}

set port_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_cfg rst_core_n rst_cfg_n}} {
        lappend port_inputs $port
    }
}
set port_flops {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[catch {get_property $pin lib_pin_name} name] || $name ni {D SCD CLK}} continue
    set cell [get_cells -of $pin]
    if {[string match sg13g2_sdfrbp_* [get_property $cell ref_name]]} {
        dict set port_flops [get_full_name $cell] 1
    }
}

set moved_registers 0
foreach clock {clk_core clk_cfg} {
    set mean [dict get [arrival_spread [clock_registers $clock] slow] mean]
    foreach pin [clock_registers $clock] {
        set cell [get_full_name [get_cells -of $pin]]
        if {![dict exists $port_flops $cell]} continue
        set arrival [lindex [dict get [pin_arrivals [list $pin]] slow] 0]
        if {$arrival - $mean <= $late_register_limit} continue

        set clock_iterm [[sta::sta_to_db_inst [get_cells -of $pin]] findITerm CLK]
        set net [$clock_iterm getNet]
        set target $net
        while {1} {
            set driver [driver_iterm $net]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set upper [[[$driver getInst] findITerm A] getNet]
            if {$upper eq "NULL" || [driver_iterm $upper] eq "NULL"} break
            set target $upper
            set upper_driver [driver_iterm $upper]
            if {[lindex [db_pin_arrival $upper_driver] 0] + $late_register_buffer - $mean <= $late_register_target} break
            set net $upper
        }
        if {$target eq [$clock_iterm getNet]} {
            utl::warn FLW 51 "$cell arrives [format %.3f [expr {$arrival - $mean}]] ns after the mean with no net above it"
            continue
        }
        set old_net [$clock_iterm getNet]
        incr moved_registers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffers] late_register_buffer_$moved_registers]
        $buffer setLocation {*}[[$clock_iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block late_register_buffer_${moved_registers}_net]
        $output setSigType CLOCK
        $clock_iterm disconnect
        [$buffer findITerm A] connect $target
        [$buffer findITerm X] connect $output
        $clock_iterm connect $output
        lappend touched_nets [$old_net getName] [$target getName] [$output getName]

        # Buffers left without loads go, up to the new net
        while {$old_net ne $target && [llength [$old_net getITerms]] == 1} {
            set driver [driver_iterm $old_net]
            set upper [[[$driver getInst] findITerm A] getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old_net
            set old_net $upper
        }
        puts [format "eco  %s: %.3f ns after the %s mean, a buffer from %s" $cell [expr {$arrival - $mean}] \
            $clock [$target getName]]
    }
}
lappend summary_lines [format "eco  %d late port registers buffered from higher in their tree" $moved_registers]

# The repairs read the routed extraction, each corner scaled as the
# sign-off scales it, and estimate only the nets that they change. Without
# a parasitics source they had read wire-load models (EST-0027, run
# signoff-2), so that setup reached +0.054 ns in the repair and -0.687 ns
# again once routed. The block is routed again after the repair in any
# case, so the wires are taken up here and a global route of this database
# is made (with the wires in place, the resizer found routes to only some
# pins of a net, RSZ-0074). Taking up the wires drops the extraction, which
# is read again.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_iterations $route_iterations
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/8_eco_routed_$corner.spef
}
lappend summary_lines [corner_slacks "eco  wires taken "]

# On the routed extraction: the SRAM signal pins within three quarters of
# their slow-corner limits (0.595 ns input transition, 64 fF output load in
# the SRAM views), buffered below once the repairs estimate from placement;
# and the reset trees' buffers on paths within 0.5 ns, the most that the
# ECO's own routing moved a recovery path in run signoff-4 (-0.64 ns before,
# -0.18 ns after), sized up for an output slew of 0.3 ns.
set sram_pins [sram_pins_near_limits 0.45 48e-15]
set reset_sized [size_reset_trees {*_reset_sync.stage2*} 0.5 0.3 3]
lappend summary_lines [format "eco  %d reset tree buffers sized, %d SRAM pins near their limits" \
    $reset_sized [llength $sram_pins]]
lappend summary_lines [corner_slacks "eco  reset trees "]

# Setup is repaired first by sizing cells only, with the nets of each
# resized cell estimated on its global route, which keeps the detours round
# the SRAM stacks that a placement estimate misses. This comes before any
# other change to the netlist: the router's callbacks crashed on a net that
# the design repair had made after the global route (signal 11 in
# GlobalRouter::addDirtyNet). The design and hold repairs then estimate the
# nets that they change from their placement: with the global route as the
# source, the design repair stopped on a buffer it had just inserted
# (ODB-1200), and incremental global routing of the hold repair had not
# passed its first iteration in 15 minutes at global route. Any path left
# then gets every move.
unset_case_analysis $test_inputs
est::set_parasitics_src detailed_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
    -skip_buffering -skip_gate_cloning
lappend summary_lines [corner_slacks "eco  sized       "]
est::set_parasitics_src placement
set sram_buffers [buffer_sram_pins $sram_pins sg13g2_buf_2 sg13g2_buf_4]
set clock_splits [split_clock_fanout 8]
lappend summary_lines [format "eco  %d SRAM pins buffered, %d clock buffers split for fanout" \
    $sram_buffers $clock_splits]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
lappend summary_lines [corner_slacks "eco  design, hold"]
# Run bare here, the repair strung six buf_1 in series onto the slicer's slot
# sum behind an a21oi_2 that has no larger size, and they took 0.6 ns of the
# worst path of release 1.1 (signoff-e1). repair_setup takes such chains out
# and repairs their paths again without buffering.
repair_setup
set_case_analysis 0 $test_inputs
lappend summary_lines [corner_slacks "eco  repaired    "]

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {$status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    } else {
        touch_inst $inst
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# Any cell that legalization still moved takes its nets along
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
            && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        touch_inst $inst
    }
}

# The patch is routed again from a new global route. An incremental global
# and detailed route on this database stopped on wires that it had bent
# across moved pins (GRT-0703 on merged nets, DRT-1010 on untouched port
# and tie nets, run exp-6), so every signal wire was taken up above and the
# block is routed in detail again on the new guides.
set touched_nets [lsort -unique $touched_nets]
lappend summary_lines [format "eco  %d cells added or resized, %d nets changed" \
    [expr {[llength [$block getInsts]] - [llength $locked]}] [llength $touched_nets]]
global_route -guide_file $build_dir/eco.guide -congestion_iterations $route_iterations \
    -congestion_report_file [report_file 8_eco_congestion.rpt]
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
global_connect
check_placement -verbose

set drc_report [report_file 8_eco_drc.rpt]
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file [report_file 8_eco_antenna.rpt]]
    if {$antennas == 0} break
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
}
set antennas [check_antennas -report_file [report_file 8_eco_antenna.rpt]]

# ----------------------------------------------------------------------------
# Save and reports
# ----------------------------------------------------------------------------

save_stage 8_eco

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

lappend summary_lines [format "eco  DRC violations %d  antenna violations %d" $violations $antennas]

set summary [open [report_file eco_summary.txt] w]
puts $summary [join $summary_lines "\n"]
close $summary
