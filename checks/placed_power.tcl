# ============================================================================
# placed_power.tcl
# Power of a placed database on simulated activity
# ============================================================================

source flow/lib/stage.tcl

read_db $::env(PLACED_ODB)
read_kit_libraries typ
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer

# Without a tree the clocks stay ideal, as in the stages before it
set ::clock_tree_built $::env(PLACED_TREE_BUILT)
puts "constraints unmatched [read_constraints $::env(SDC_FUNC)]"

estimate_parasitics -placement
read_saif -scope $::env(PLACED_SCOPE) $::env(PLACED_ACTIVITY)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 6
report_activity_annotation

# ----------------------------------------------------------------------------
# Instances and the origin of their pins' activity
# ----------------------------------------------------------------------------

# The origin is that of the activity the power was computed with, so a clock
# pin that kept the clock's own activity does not count as annotated.
set scene [sta::cmd_scene]
set table [open $::env(PLACED_OUT)/instances.tsv w]
set left [open $::env(PLACED_OUT)/unannotated.txt w]
set origins [dict create]
foreach inst [get_cells -hierarchical *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set master [get_property $inst ref_name]
    puts $table [join [list $name $master {*}[sta::instance_power $inst $scene]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ne "saif"} {
            puts $left "[string map {\\ {}} [get_full_name $pin]] $origin"
        }
    }
}
close $table
close $left
dict for {origin count} $origins {
    puts "ORIGIN $origin $count"
}

# ----------------------------------------------------------------------------
# Clock activity at the ports and the gates
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts "ROOT [get_full_name $source] [join [get_property $source activity]]"
    }
}
foreach inst [get_cells -hierarchical * -filter "ref_name =~ sg13g2_slgcp_*"] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set clock [get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] activity]
    set gated [get_property [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"] activity]
    puts "GATE $name [join $clock] [join $gated]"
}

puts "PLACED POWER DONE"
