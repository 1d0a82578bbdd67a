# ============================================================================
# spare_plan.tcl
# Facts for the spare-cell plan of release 1.3, from a placed database
# ============================================================================

# Writes what scripts/spare_plan.py needs to place the spare clusters: the
# core, the rows, every placement blockage, each SRAM's box, the west
# channels, the widths of the spare kinds and every logic cell's center
# with its unit (the first level of its name).
#   SPARE_PLAN_ODB   the placed database read (release 1.2's final)
#   SPARE_PLAN_OUT   the text file written
source flow/lib/stage.tcl
source flow/$design/channels.tcl

read_db $::env(SPARE_PLAN_ODB)
set block [ord::get_db_block]
set out [open $::env(SPARE_PLAN_OUT) w]

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}
proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

puts $out "core [box_microns [$block getCoreArea]]"
foreach row [$block getRows] {
    set site [$row getSite]
    puts $out "row [$row getName] [box_microns [$row getBBox]] [$row getOrient] [microns [$site getWidth]]"
}
foreach blockage [$block getBlockages] {
    puts $out "blockage [box_microns [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out "sram [$inst getName] [box_microns [$inst getBBox]]"
    }
}
dict for {stack banks} $adder_channels {
    puts $out "channel $stack [box_microns [channel_box $banks]]"
}
foreach name [concat [dict keys $spare_kinds] $spare_tie] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 80 "spare kind $name is not in the libraries"
    }
    puts $out "master $name [microns [$master getWidth]] [microns [$master getHeight]]"
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || [regexp {^sg13g2_antenna} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set unit [lindex [split [$inst getName] /] 0]
    if {[llength [split [$inst getName] /]] == 1} { set unit top }
    puts $out [format "cell %s %.2f %.2f %.3f" $unit \
        [ord::dbu_to_microns [expr {$x + [$master getWidth] / 2}]] \
        [ord::dbu_to_microns [expr {$y + [$master getHeight] / 2}]] \
        [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]
    incr cells
}
close $out
puts "spare_plan  read [$block getName]  logic cells $cells  wrote $::env(SPARE_PLAN_OUT)"
