# ============================================================================
# pdn.tcl
# Power grid with TopMetal1 supply pins
# ============================================================================

source flow/lib/stage.tcl

load_stage 3_scan

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails and Metal5 straps both run east-west, so the rails are
# joined by stacked vias where the TopMetal1 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
    -pitch $strap_tm1_pitch -offset $strap_tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Every SRAM brings VDD!, VDDARRAY! and VSS! up on vertical Metal4. A finer
# Metal5 mesh crosses them and meets the TopMetal1 straps overhead.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [list $channel_keepout $channel_keepout $channel_keepout $channel_keepout]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width \
    -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.rpt]
}

save_stage 4_pdn
