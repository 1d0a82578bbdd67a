# ============================================================================
# scan.tcl
# Scan flop replacement ahead of the power grid
# ============================================================================

source flow/lib/stage.tcl

load_stage 2_floorplan
read_kit_libraries $timing_corner
apply_dont_use

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_replace

set plain [get_cells -filter "ref_name =~ sg13g2_dfrbp*"]
set scan  [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"]
puts "scan flops [llength $scan], plain flops left [llength $plain]"
if {[llength $plain] > 0} {
    utl::error FLW 20 "[llength $plain] flops were not replaced by scan flops"
}

report_utilization
save_stage 3_scan
