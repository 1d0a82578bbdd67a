# ============================================================================
# reset_shift.sdc
# Reset assertion exceptions, shift mode
# ============================================================================

source flow/rxbb_rst/reset_domain.sdc

# In shift mode the ports drive every cleared flop through the synchronizer
# bypass. Every scan flop then samples SCD, since scan_en is 1, so a clear
# that reaches a D pin is never captured.
set data_pins {}
foreach cell [all_registers -edge_triggered -cells] {
    foreach pin [get_pins -quiet [get_full_name $cell]/D] {
        lappend data_pins $pin
    }
}
set_false_path -from [get_ports {rst_core_n rst_cfg_n}] -through [concat $core_clear $cfg_clear] -to $data_pins

# The tester holds both resets steady while it shifts and compares scan_out
# (the sign-off configuration's crossing entry for shift), so no output is
# read while a clear runs
set_false_path -from [get_ports {rst_core_n rst_cfg_n}] -through [concat $core_clear $cfg_clear] -to [all_outputs]
