# ============================================================================
# check.tcl
# Constraint, macro and supply checks on the placed block
# ============================================================================

source flow/lib/stage.tcl

load_stage 5_place
read_kit_libraries $timing_corner
set_kit_rc
estimate_parasitics -placement

set failures {}
proc verdict {name problems {detail ""}} {
    if {$problems == 0} {
        puts "check $name: PASS $detail"
    } else {
        puts "check $name: FAIL $problems $detail"
        lappend ::failures $name
    }
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set mode $::env(CHECK_MODE)
verdict "$mode constraints matching nothing" [read_constraints $::env(CHECK_SDC)]

# Scan data and enable pins of flops that no chain reaches yet are counted
# apart, since chains are stitched after placement.
proc open_scan_pin {name} {
    if {![regexp {^(.*)/(SCD|SCE)$} $name -> inst_name pin_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm $pin_name]
    return [expr {$iterm ne "NULL" && [$iterm getNet] eq "NULL"}]
}

set unconstrained 0
set unstitched 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $error 1 end] {
        if {[open_scan_pin $name]} {
            incr unstitched
        } else {
            puts "  unconstrained $name"
            incr unconstrained
        }
    }
}
verdict "$mode unconstrained endpoints" $unconstrained "($unstitched open scan inputs left out)"

set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]
verdict "$mode timing setup" [expr {!$clean}] "(check_setup)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "  $name is [$inst getPlacementStatus]"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "  $name leaves the core"
        incr illegal
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "  $name is off the manufacturing grid at $x $y"
        incr illegal
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] &&
            [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
            puts "  $name overlaps [$other getName]"
            incr illegal
        }
    }
    lappend macros $inst
}
verdict "illegal macros" $illegal "([llength $macros] macros)"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [report_file check_$net.rpt]} message]} {
        puts "  $net: $message"
        incr unconnected
    }
}
verdict "unconnected supplies" $unconnected

set top_metal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal
            }
        }
    }
}
verdict "supply shapes on TopMetal2" $top_metal

if {[llength $failures]} {
    utl::error FLW 30 "[llength $failures] checks failed: [join $failures {, }]"
}
