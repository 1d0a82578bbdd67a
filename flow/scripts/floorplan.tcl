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
