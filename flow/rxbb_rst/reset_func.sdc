# ============================================================================
# reset_func.sdc
# Flow exceptions for reset assertion, func mode
# ============================================================================

source flow/rxbb_rst/reset_domain.sdc

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------

# The repairs leave scan_mode free, and the ports then reach the cleared
# flops through the synchronizer bypass, within the ports' 8.333 ns bound.
# In func mode the bypass is off, and in shift mode the tester holds both
# resets steady while it shifts and compares, so a clear launched from a
# port is never captured or observed (reset_shift.sdc).
set_false_path -from [get_ports {rst_core_n rst_cfg_n}] -through [concat $core_clear $cfg_clear]

# ----------------------------------------------------------------------------
# Core reset at the SRAMs and ports
# ----------------------------------------------------------------------------

# Every macro enable is ANDed with the core reset, whose own path is timed,
# so a macro is off from the first edge after the synchronizer falls and
# ignores the clears of its address, data and write flops
set sram_pins {}
foreach cell [get_cells -hierarchical *] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins [get_full_name $cell]/*] {
        set name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "input" && ![string match *BIST* $name] && ![string match *_DLY $name]} {
            lappend sram_pins $pin
        }
    }
}
set_false_path -from $core_launch -through $core_clear -to $sram_pins

# The strobes and adc_phase are ANDed with the core reset in the same way.
# rpt_data and dec_bit count only with their strobes, and scan_out is read
# only in shift mode.
set_false_path -from $core_launch -through $core_clear \
    -to [get_ports {dec_valid dec_bit tx_trigger rpt_valid rpt_data[*] adc_phase[*] scan_out[*]}]

# ----------------------------------------------------------------------------
# Configuration reset at the core
# ----------------------------------------------------------------------------

# The configuration fields that the core reads through deep logic reach it
# through multiplexers that select their reset values while the
# configuration reset is asserted, on a timed path from its synchronizer,
# so the later clear of their flops never reaches the core
set masked_fields {}
foreach field {ctrl detect_threshold acquire_field window_field payload_bits start_symbols ppm_threshold
               delimiter_pattern delimiter_length} {
    foreach cell [get_cells u_register_file/$field*] {
        foreach pin [get_pins -quiet [get_full_name $cell]/RESET_B] {
            lappend masked_fields $pin
        }
    }
}
set_false_path -from $cfg_launch -through $masked_fields -to [reset_domain_pins clk_core]
