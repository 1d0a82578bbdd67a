# ============================================================================
# kit.tcl
# Kit views, corners, parasitics and the approved cell list
# ============================================================================

set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Corner         standard cells        SRAMs
set kit_corners {
    slow        slow_1p08V_125C       slow_1p08V_125C
    typ         typ_1p20V_25C         typ_1p20V_25C
    fast        fast_1p32V_m40C       fast_1p32V_m55C
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc kit_liberty {corner} {
    foreach {name cells srams} $::kit_corners {
        if {$name ne $corner} continue
        set files [list $::kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
        foreach macro $::sram_masters {
            lappend files $::kit_root/sg13g2_sram/lib/${macro}_$srams.lib
        }
        return $files
    }
    error "unknown corner $corner"
}

proc read_kit_lefs {} {
    read_lef $::kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $::kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $::sram_masters {
        read_lef $::kit_root/sg13g2_sram/lef/$macro.lef
    }
}

proc read_kit_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [kit_liberty $corner] {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file [kit_liberty $corners] {
            read_liberty $file
        }
    }
}

proc approved_list {name} {
    set handle [open $::env(APPROVED_DIR)/$name.txt]
    set cells [split [string trim [read $handle]] "\n"]
    close $handle
    return $cells
}

# Removed cells are barred from every repair, along with the kit's own
# dont_use cells (fill, decap, antenna diodes).
proc apply_dont_use {} {
    set_dont_use [approved_list removed]
}

# ----------------------------------------------------------------------------
# Parasitics estimate
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one nominal model. The sign-off scales its
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the
# route and the ECO scale theirs alike, so that the last repairs aim at the
# parasitics that the sign-off reads (run signoff-2: the flow's nominal
# extraction read the worst path 0.63 ns better than the sign-off).
set kit_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Per-layer values fitted to extraction for this kit (ohm/um, pF/um). Given
# the loaded corners, each corner's capacitance is scaled as above; without
# them, the values are nominal. The stages up to global routing repair on
# nominal estimates with a setup margin, which keeps their cell area as in
# run signoff-2; the route and the ECO read the scaled corners.
proc set_kit_rc {{corners {}}} {
    if {$corners eq {}} {
        set_kit_rc_corner {} 1.0
    } else {
        foreach corner $corners {
            set_kit_rc_corner [list -corner $corner] [dict get $::kit_capacitance_scale $corner]
        }
    }
}

proc set_kit_rc_corner {option scale} {
    foreach {layer resistance capacitance} {
        Metal1 8.54576E-03 1E-10
        Metal2 2.53519E-03 1.69121E-04
        Metal3 1.54329E-03 1.82832E-04
        Metal4 6.31424E-04 1.66454E-04
        Metal5 6.84051E-04 8.57431E-05
    } {
        set_layer_rc {*}$option -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3} {
        set_layer_rc {*}$option -via $via -resistance $resistance
    }
    set_wire_rc {*}$option -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc {*}$option -clock  -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}

# Extraction with the kit's rules: one SPEF for each corner, its
# capacitance scaled as the sign-off does, read into that corner.
proc extract_corners {prefix corners} {
    if {![info exists ::extraction_corner_defined]} {
        define_process_corner -ext_model_index 0 nominal
        set ::extraction_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set applied 1.0
    foreach corner $corners {
        set scale [dict get $::kit_capacitance_scale $corner]
        set factor [expr {$scale / $applied}]
        adjust_rc -cc_factor $factor -gndc_factor $factor
        set applied $scale
        write_spef ${prefix}_$corner.spef
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner ${prefix}_$corner.spef
        } else {
            read_spef ${prefix}_$corner.spef
        }
    }
}
