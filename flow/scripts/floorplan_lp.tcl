# ============================================================================
# floorplan_lp.tcl
# Release 1.2's floorplan: release 1.0's, with release 1.1's pins
# ============================================================================

# Release 1.2 is a drop-in replacement for release 1.1, so its pins are not
# placed by the pin placer: every signal pin is placed where release 1.1
# has it, from the start DEF of the frozen check ($frozen_pin_def, written
# from release 1.1's final database), with its layer and shape, and is
# fixed, so that the pin placer of the placement stage leaves it there.
# The floorplan itself (die, core, macros, halos, blockages and the
# netlist clean-up) is release 1.0's script, which saves the stage once
# with its own pins; the stage is saved again below.

source flow/scripts/floorplan.tcl

# ----------------------------------------------------------------------------
# Pins of release 1.1
# ----------------------------------------------------------------------------

# The DEF's PINS section gives each signal pin one rectangle on one layer,
# relative to its placement point, in the DEF's database units.
proc def_pins {file} {
    set handle [open $file]
    set pins {}
    set units 0
    set in_pins 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} continue
        if {[regexp {^PINS } $line]} { set in_pins 1; continue }
        if {!$in_pins} continue
        if {[regexp {^END PINS} $line]} break
        if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
            set special [string match {*+ SPECIAL*} $rest]
            set layer {}
            continue
        }
        if {[regexp {^\s*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> l x1 y1 x2 y2]} {
            if {$special} continue
            if {$layer ne {}} {
                utl::error FLW 40 "pin $name has more than one shape in $file"
            }
            set layer $l
            set box [list $x1 $y1 $x2 $y2]
            continue
        }
        if {[regexp {^\s*\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> - x y orient]} {
            if {$special} continue
            if {$orient ne "N" || $layer eq {}} {
                utl::error FLW 41 "pin $name in $file: orientation $orient, layer '$layer' not read"
            }
            lassign $box x1 y1 x2 y2
            lappend pins [list $name $layer \
                [expr {double($x + ($x1 + $x2) / 2.0) / $units}] [expr {double($y + ($y1 + $y2) / 2.0) / $units}] \
                [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
        }
    }
    close $handle
    if {$units == 0 || !$in_pins} {
        utl::error FLW 42 "$file has no UNITS or no PINS section"
    }
    return $pins
}

set frozen_pins [def_pins $frozen_pin_def]
foreach pin $frozen_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Every signal port of the netlist is placed from the DEF, and nothing else
set block [ord::get_db_block]
set placed [lmap pin $frozen_pins {lindex $pin 0}]
set missing 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        puts "pin [$bterm getName] is not in $frozen_pin_def"
        incr missing
    }
}
if {$missing > 0 || [llength $placed] != [llength [lsort -unique $placed]]} {
    utl::error FLW 43 "$missing ports are missing from $frozen_pin_def, or it names a pin twice"
}
puts "floorplan_lp: [llength $frozen_pins] pins placed from $frozen_pin_def"

save_stage 2_floorplan
