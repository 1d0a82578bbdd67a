# ============================================================================
# eco_hierarchy.tcl
# Module instances for the ECO's new hierarchy
# ============================================================================

source flow/lib/stage.tcl

load_stage eco_5_route
set block [ord::get_db_block]
set top [$block getTopModule]

# The database keeps the synthesis hierarchy, and the timer finds a cell
# named u_unit/cell through the module instance u_unit. New cells of a unit
# that release 1.0 did not have (u_frame_marker) had no such instance, so
# their cells and nets were missing from every parasitics read back (over
# 2,000 warnings, setup -10.4 ns on the first ECO repair). A module instance
# of that name is made for each such unit.
set prefixes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set slash [string first / $name]
    if {$slash > 0 && [string index $name [expr {$slash - 1}]] ne "\\"} {
        dict set prefixes [string range $name 0 [expr {$slash - 1}]] 1
    }
}
set made {}
foreach prefix [lsort [dict keys $prefixes]] {
    if {[$top findModInst $prefix] ne "NULL"} continue
    set module [odb::dbModule_create $block "eco_$prefix"]
    odb::dbModInst_create $top $module $prefix
    lappend made $prefix
}

save_stage 8_route

set line [format "eco_hierarchy  module instances made %d (%s)" [llength $made] [join $made " "]]
set report [open [report_file eco_hierarchy.txt] w]
puts $report $line
close $report
puts $line
