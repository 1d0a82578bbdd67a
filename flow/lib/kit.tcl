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

# Per-layer values fitted to extraction for this kit (ohm/um, pF/um)
proc set_kit_rc {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1E-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1    -resistance 2.0E-3
    set_layer_rc -via Via2    -resistance 2.0E-3
    set_layer_rc -via Via3    -resistance 2.0E-3
    set_layer_rc -via Via4    -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
}
