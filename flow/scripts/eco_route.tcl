# ============================================================================
# eco_route.tcl
# Patched block routed again on a new global route
# ============================================================================

source flow/lib/stage.tcl

load_stage eco_5_optimize
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Nets that the earlier stages changed have lost their wires
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}
set changed [unrouted_nets]
puts "eco_route  [llength $changed] nets to route"

# Size of each released wire, to count the nets that the router changes
proc wire_sizes {} {
    set sizes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set sizes [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
        }
    }
    return $sizes
}
set released_sizes [wire_sizes]

# The released wiring may carry a few antenna violations of its own, which
# the repair stage deals with, as it does with those that the patch adds.
set released_antennas [check_antennas -report_file [report_file eco_6_antenna_released.rpt]]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Every signal wire is taken up and the block routed again, as the repair
# stage does after it. Routed around the released wires, the 7,966 changed
# nets of the frame marker left 252 gcells over capacity, and the detailed
# router went from 20,494 violations to 12,718 over three passes (run
# eco-r2), against 11,187 to 27 for the release's own route.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::teeStringBegin
global_route -guide_file $build_dir/eco_route.guide -congestion_iterations $route_iterations \
    -congestion_report_file [report_file eco_6_congestion.rpt] -allow_congestion -verbose
set global_log [utl::teeStringEnd]
set overflow 0
foreach line [split $global_log "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+\S+%.*\s(\d+)\s*$} $line -> overflow
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# This route serves the repair stage, which reads its extraction, then takes
# up every wire, repairs the antennas and routes the block again. So it has
# no antenna rounds of its own: in run eco-r6 the first round's diodes,
# placed with every other cell held, left the detailed router at 171
# violations for over an hour at one thread's pace, and the run was stopped.
# The antenna violations are only counted here.
set drc_report [report_file eco_6_drc.rpt]
utl::teeStringBegin
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
set wire_length 0
regexp {Total wire length = (\d+) um} [utl::teeStringEnd] -> wire_length
set antennas [check_antennas -report_file [report_file eco_6_antenna.rpt]]

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage eco_6_route

set routed_sizes [wire_sizes]
set rerouted 0
dict for {name size} $released_sizes {
    if {![dict exists $routed_sizes $name] || [dict get $routed_sizes $name] ne $size} {
        incr rerouted
    }
}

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
set line [format "eco_route  nets routed %d  released nets rerouted %d  left unrouted %d  overflow %d  DRC violations %d  antenna violations %d (released %d, left to the repair stage)  wire length %.0f um" \
    [llength $changed] $rerouted [llength [unrouted_nets]] $overflow $violations $antennas $released_antennas \
    $wire_length]
set report [open [report_file eco_6_route.txt] w]
puts $report $line
close $report
puts $line
