# ============================================================================
# reach_trial.tcl
# Metal-only spare cell trial on release 1.3
# ============================================================================

source flow/lib/stage.tcl
source flow/$design/channels.tcl

read_db $::env(REACH_ODB)
read_kit_libraries $repair_corners
set_kit_rc $repair_corners
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_FUNC)]
if {$unmatched} {
    utl::error FLW 110 "$unmatched objects of the constraints not found"
}

# The release's own extraction of its routed nets, read rather than made
# again here, because extraction drops the router's patches from the wires
# that this session writes back
foreach corner $repair_corners {
    read_spef -corner $corner $::env(REACH_SPEF)_$corner.spef
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set reach_min_slack    2.0
set reach_max_loads    4
set reach_regions      {north_west south_west correlator east}
set reach_spare_kind   sg13g2_inv_1

# ----------------------------------------------------------------------------
# Layout before the change
# ----------------------------------------------------------------------------

proc cell_image {} {
    set image [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set image [$inst getName] [list [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $image
}
set cells_before [cell_image]

# Pin places and Manhattan distance
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc distance_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Free spare pairs
# ----------------------------------------------------------------------------

# Both inverters of a cluster, with their inputs still on a tie net and
# their outputs open
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_inv_1_([01])$} [$inst getName] -> cluster index]} continue
    if {[[$inst getMaster] getName] ne $reach_spare_kind} {
        utl::error FLW 111 "[$inst getName] is no $reach_spare_kind"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || ![string match spare_c*_tie_*_lo [$input getName]] || $output ne "NULL"} continue
    dict set clusters $cluster $index $inst
}
foreach cluster [dict keys $clusters] {
    if {[dict size [dict get $clusters $cluster]] != 2} {
        dict unset clusters $cluster
    }
}
puts "reach  [dict size $clusters] clusters with both inverters free"

# ----------------------------------------------------------------------------
# Candidate nets
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set half_die [expr {([$die xMin] + [$die xMax]) / 2}]
set region_boxes [dict create]
dict for {stack banks} $adder_channels {
    dict set region_boxes $stack [channel_box $banks]
}

proc in_box {box xy} {
    lassign $xy x y
    return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# The east half leaves out the correlator, which is a region of its own
proc in_region {region iterm} {
    switch $region {
        correlator { return [string match u_correlator_bank/* [[$iterm getInst] getName]] }
        east       { return [expr {[lindex [pin_xy $iterm] 0] > $::half_die
                                   && ![string match u_correlator_bank/* [[$iterm getInst] getName]]}] }
        default    { return [in_box [dict get $::region_boxes $region] [pin_xy $iterm]] }
    }
}

# A plain timed signal net between standard cells, 1 to 4 loads, away from
# clocks, scan, resets, ties, ports, antenna diodes and spares. Scan port
# buffers and reset trees are known by their cells' names too.
proc plain_net {net} {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { return {} }
    if {[llength [$net getBTerms]] > 0} { return {} }
    if {[regexp -nocase {scan|rst|reset|clk|clock|tie} [$net getName]]} { return {} }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} { return {} }
        if {[regexp -nocase {scan|rst|reset|clk|clock} [$inst getName]]} { return {} }
        if {[regexp {tie|antenna} [$master getName]]} { return {} }
        if {[$iterm isOutputSignal]} {
            if {$driver ne ""} { return {} }
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] in {CLK GATE SCD SCE SE RESET_B}} { return {} }
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 1 || [llength $loads] > $::reach_max_loads} { return {} }
    return [list $driver $loads]
}

proc driver_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The free cluster nearest to the driver, and the route length through its
# pair: driver to the first inverter, second inverter to the farthest load
proc nearest_pair {driver loads} {
    set best {}
    dict for {cluster pair} $::clusters {
        set first [pin_xy [[dict get $pair 0] findITerm A]]
        set second [pin_xy [[dict get $pair 1] findITerm Y]]
        set reach [distance_um [pin_xy $driver] $first]
        if {$best ne {} && $reach >= [lindex $best 1]} continue
        set far 0.0
        foreach load $loads {
            set far [expr {max($far, [distance_um $second [pin_xy $load]])}]
        }
        set best [list $cluster $reach [expr {$reach + $far}]]
    }
    return $best
}

set candidates [dict create]
foreach region $reach_regions {
    dict set candidates $region {}
}
foreach net [$block getNets] {
    set found [plain_net $net]
    if {$found eq {}} continue
    lassign $found driver loads
    set pin [driver_pin $driver]
    if {[get_property $pin clocks] ne ""} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack < $reach_min_slack || $slack > 1e6} continue
    foreach region $reach_regions {
        set inside [in_region $region $driver]
        foreach load $loads {
            set inside [expr {$inside && [in_region $region $load]}]
        }
        if {$inside} {
            dict lappend candidates $region [list [$net getName] $slack]
        }
    }
}

# ----------------------------------------------------------------------------
# Choice of nets and spares
# ----------------------------------------------------------------------------

# Region by region, the net with the shortest route through a free pair,
# nets in name order among equals. A net or a cluster serves one region.
set changes {}
set chosen_nets {}
foreach region $reach_regions {
    set ranked {}
    foreach entry [lsort -index 0 [dict get $candidates $region]] {
        lassign $entry name slack
        if {$name in $chosen_nets} continue
        lassign [plain_net [$block findNet $name]] driver loads
        set pair [nearest_pair $driver $loads]
        if {$pair eq {}} continue
        lappend ranked [list $name $slack {*}$pair]
    }
    puts "reach  $region: [llength [dict get $candidates $region]] candidate nets"
    if {[llength $ranked] == 0} {
        utl::error FLW 112 "no candidate net in region $region"
    }
    lassign [lindex [lsort -real -index 4 [lsort -index 0 $ranked]] 0] name slack cluster reach through
    lappend chosen_nets $name
    lappend changes [dict create region $region net $name slack $slack cluster $cluster]
    dict unset clusters $cluster
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Each net gets an inverter pair: the driver feeds the first inverter, the
# second drives the former loads. The spares' dont_touch is cleared for the
# edit, since ODB refuses to connect pins of dont_touch instances
# (ODB-0369), and set again after it.
global_route -start_incremental

set touched [dict create]
set spare_insts {}
set results {}
foreach change $changes {
    set net [$block findNet [dict get $change net]]
    set cluster [dict get $change cluster]
    lassign [plain_net $net] driver loads
    set first [$block findInst spare_${cluster}_inv_1_0]
    set second [$block findInst spare_${cluster}_inv_1_1]
    set driver_xy [pin_xy $driver]
    set load_names [lmap load $loads {
        string cat [[$load getInst] getName] / [[$load getMTerm] getName]
    }]

    foreach inst [list $first $second] {
        set tie [[$inst findITerm A] getNet]
        dict set touched [$tie getName] $tie
        $tie setDoNotTouch 0
        $inst setDoNotTouch 0
        [$inst findITerm A] disconnect
        lappend spare_insts $inst
    }

    set middle [odb::dbNet_create $block [$first getName]_y]
    set output [odb::dbNet_create $block [$second getName]_y]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    dict set touched [$net getName] $net
    dict set touched [$middle getName] $middle
    dict set touched [$output getName] $output

    dict set change loads $load_names
    dict set change spares [list [$first getName] [$second getName]]
    dict set change distances [list \
        [distance_um $driver_xy [pin_xy [$first findITerm A]]] \
        [distance_um $driver_xy [pin_xy [$second findITerm A]]]]
    dict set change new_nets [list [$middle getName] [$output getName]]
    lappend results $change
}

# The old wires of every net whose pins changed, tie nets included
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -verbose -congestion_report_file [report_file reach_congestion.rpt]

foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
dict for {name net} $touched {
    if {[string match spare_c*_tie_*_lo $name]} {
        $net setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# No antenna repair follows, because its diodes would be new cells
set drc_report [report_file reach_drc.rpt]
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
set antennas [check_antennas -report_file [report_file reach_antenna.rpt]]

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

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

set cells_after [cell_image]
set differences {}
dict for {name image} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend differences "$name removed"
    } elseif {[dict get $cells_after $name] ne $image} {
        lappend differences "$name changed from {$image} to {[dict get $cells_after $name]}"
    }
}
dict for {name image} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend differences "$name added"
    }
}
foreach line $differences {
    puts "reach  cell $line"
}
if {[llength $differences] > 0} {
    utl::error FLW 113 "[llength $differences] cells differ from the start database"
}

set open 0
dict for {name net} $touched {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "reach  net $name has no wire"
        incr open
    }
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build_dir/final.tmp.odb
file rename -force $build_dir/final.tmp.odb $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

set list [open [report_file reach_changes.txt] w]
puts $list [format "%-11s %-56s %-8s %-22s %-7s %s" region net setup_ns spares cluster "driver to spares (um)"]
foreach change $results {
    puts $list [format "%-11s %-56s %8.3f %-22s %-7s %s" [dict get $change region] [dict get $change net] \
        [dict get $change slack] [join [lmap spare [dict get $change spares] {regsub {^spare_c\d+_} $spare {}}] ,] \
        [dict get $change cluster] [join [lmap value [dict get $change distances] {format %.1f $value}] " "]]
}
puts $list ""
foreach change $results {
    puts $list "[dict get $change net]"
    puts $list "    driver side  [dict get $change net] -> [lindex [dict get $change spares] 0]/A"
    puts $list "    pair         [lindex [dict get $change new_nets] 0] -> [lindex [dict get $change spares] 1]/A"
    puts $list "    load side    [lindex [dict get $change new_nets] 1] -> [join [dict get $change loads] {, }]"
}
puts $list ""
puts $list [format "nets rerouted %d  DRC violations %d  antenna violations %d  unrouted nets %d  cells changed %d" \
    [dict size $touched] $violations $antennas $open [llength $differences]]
close $list

set handle [open [report_file reach_changes.txt]]
puts -nonewline [read $handle]
close $handle
if {$open > 0} {
    utl::error FLW 114 "$open changed nets have no wire after the detailed route"
}
