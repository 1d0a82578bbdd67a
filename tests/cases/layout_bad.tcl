# ============================================================================
# layout_bad.tcl
# Deliberately broken copy of the final database
# ============================================================================

# Deliberate test input for the final layout check: u_result1 mirrored, the
# irq pin moved to TopMetal2 and a spare 512x64 SRAM added, which puts the
# utilization about 4.4 points higher. The check must fail on all three.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match "*u_result1/u_macro" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

set bterm [$block findBTerm irq]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]
foreach bpin [$bterm getBPins] {
    set shape [lindex [$bpin getBoxes] 0]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    odb::dbBox_destroy $shape
    odb::dbBox_create $bpin $top_layer {*}$box
}

odb::dbInst_create $block [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] spare_sram

write_db $::env(CHECK_BAD_ODB)
