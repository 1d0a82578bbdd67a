# ============================================================================
# pins.tcl
# Pin constraints by die edge around the macros
# ============================================================================

# Part of a die edge that no macro or its halo shadows, in the form that
# set_io_pin_constraint takes. Macros within a halo of the core edge
# shadow it.
proc edge_span {edge} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set halo  [ord::microns_to_dbu $::macro_halo]
    set side  [dict get {left xMin right xMax bottom yMin top yMax} $edge]
    if {$edge in {left right}} {
        set low  [$die yMin]
        set high [$die yMax]
        set along {yMin yMax}
    } else {
        set low  [$die xMin]
        set high [$die xMax]
        set along {xMin xMax}
    }
    set middle [expr {($low + $high) / 2}]

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {abs([$box $side] - [$core $side]) > $halo} continue
        set start [expr {[$box [lindex $along 0]] - $halo}]
        set end   [expr {[$box [lindex $along 1]] + $halo}]
        if {$end < $middle} {
            set low [expr {max($low, $end)}]
        } elseif {$start > $middle} {
            set high [expr {min($high, $start)}]
        }
    }
    return [format "%s:%.2f-%.2f" $edge [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

proc constrain_pin_edges {} {
    foreach {edge patterns} $::pin_edges {
        set span [edge_span $edge]
        puts "pins $span: $patterns"
        set_io_pin_constraint -region $span -pin_names $patterns
    }
}
