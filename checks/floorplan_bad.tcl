# ============================================================================
# floorplan_bad.tcl
# Deliberately broken copy of a placed database
# ============================================================================

# Deliberate test input for the floorplan check: one SRAM turned, one port
# moved to the wrong edge. The check must fail on the result.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match "*u_code_table/u_macro" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

set die [$block getDieArea]
set bterm [$block findBTerm dec_valid]
foreach bpin [$bterm getBPins] {
    set shape [lindex [$bpin getBoxes] 0]
    set layer [$shape getTechLayer]
    set width [$shape getDX]
    set height [$shape getDY]
    odb::dbBox_destroy $shape
    odb::dbBox_create $bpin $layer [$die xMin] 600000 [expr {[$die xMin] + $height}] [expr {600000 + $width}]
}

write_db $::env(CHECK_BAD_ODB)
