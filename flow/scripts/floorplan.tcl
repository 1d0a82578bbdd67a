# ============================================================================
# floorplan.tcl
# Netlist to floorplan with macros and pins
# ============================================================================

source flow/lib/stage.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_kit_lefs
read_kit_libraries $timing_corner
read_verilog $build_dir/1_synth.v
link_design $design
apply_dont_use

# ----------------------------------------------------------------------------
# Block floorplan
# ----------------------------------------------------------------------------

source flow/$design/floorplan.tcl

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# One tie cell per load, so no tie net crosses the die
set tie_pins {}
foreach {cell pin} [concat $synth_tie_high $synth_tie_low] {
    lappend tie_pins [get_lib_pins */$cell/$pin]
}
foreach pin $tie_pins {
    repair_tie_fanout $pin
}

# The SRAMs' tied inputs (BIST, mask and unused data pins) share one tie
# cell among up to eight neighbouring pins of the same value within 20 um,
# which removed 1,142 of about 1,640 tie cells, 8,290 um2, in run exp-8.
set shared_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set tied {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver [lindex [lmap other [$net getITerms] {
            expr {[$other isOutputSignal] ? [$other getInst] : [continue]}
        }] 0]
        if {$driver eq "" || [[$driver getMaster] getName] ni [list [lindex $synth_tie_high 0] [lindex $synth_tie_low 0]]} continue
        set box [$iterm getBBox]
        lappend tied [list [$box xMin] [$box yMin] [[$driver getMaster] getName] $iterm $driver]
    }
    set group {}
    foreach entry [concat [lsort -integer -index 0 $tied] {{}}] {
        lassign $entry x y master iterm driver
        lassign [lindex $group 0] first_x first_y first_master
        if {[llength $group] > 0 && ([llength $group] == 8 || $entry eq {} || $master ne $first_master
                || abs($x - $first_x) > [ord::microns_to_dbu 20] || abs($y - $first_y) > [ord::microns_to_dbu 20])} {
            set keep [[[lindex $group 0 4] getFirstOutput] getNet]
            foreach member [lrange $group 1 end] {
                lassign $member - - - member_iterm member_driver
                set old_net [$member_iterm getNet]
                $member_iterm disconnect
                $member_iterm connect $keep
                odb::dbInst_destroy $member_driver
                odb::dbNet_destroy $old_net
                incr shared_ties
            }
            set group {}
        }
        if {$entry ne {}} {
            lappend group $entry
        }
    }
}
puts "removed $shared_ties tie cells shared at SRAM pins"

# Synthesis buffers are removed here; placement repair rebuffers from the
# real wire lengths.
set synthesis_buffers [get_cells -filter "ref_name =~ sg13g2_buf_*"]
puts "removing [llength $synthesis_buffers] synthesis buffers"
remove_buffers {*}$synthesis_buffers

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_utilization
save_stage 2_floorplan
