# ============================================================================
# reset_domain.sdc
# Reset assertion inside each domain
# ============================================================================

# Read after a mode's constraints, with the clear arcs enabled, by the flow
# (func) and the reset assertion report (both modes). The sign-off command
# leaves the clear arcs out, so these exceptions stay out of the views and
# sign-off.

# ----------------------------------------------------------------------------
# Synchronizers and cleared flops
# ----------------------------------------------------------------------------

proc reset_launch {sync} {
    foreach cell [get_cells $sync.stage2*] {
        if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
            return [get_pins [get_full_name $cell]/CLK]
        }
    }
    error "reset_domain.sdc: no synchronizer flop $sync.stage2"
}

# Every RESET_B that the domain's reset reaches, from the synchronizer in
# func mode and from the port through the bypass in shift mode
proc reset_clear_pins {launch port} {
    set flop [get_full_name [get_cells -of $launch]]
    set pins {}
    foreach pin [get_fanout -from [list [get_pins $flop/Q] [get_ports $port]] -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] eq "RESET_B"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Flops and clock gate enables on one clock
proc reset_domain_pins {clock} {
    set pins {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        foreach pin [get_pins -quiet [get_full_name $cell]/*] {
            if {[get_property $pin lib_pin_name] in {D SCD SCE}} {
                lappend pins $pin
            }
        }
    }
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] ni {sg13g2_lgcp_1 sg13g2_slgcp_1}} continue
        set gate [get_full_name $cell]
        if {[lsearch -exact [get_property [get_pins $gate/CLK] clocks] $clock] < 0} continue
        lappend pins [get_pins $gate/GATE]
    }
    return $pins
}

set core_launch [reset_launch u_core_reset_sync]
set cfg_launch  [reset_launch u_cfg_reset_sync]
set core_clear  [reset_clear_pins $core_launch rst_core_n]
set cfg_clear   [reset_clear_pins $cfg_launch rst_cfg_n]
if {[llength $core_clear] < 100 || [llength $cfg_clear] < 100} {
    error "reset_domain.sdc: [llength $core_clear] core and [llength $cfg_clear] configuration reset pins found"
}

# ----------------------------------------------------------------------------
# Inside each domain
# ----------------------------------------------------------------------------

# A flop of the domain is itself in reset at the first edge after the
# synchronizer falls, since recovery holds its reset tree under a period,
# and samples again no earlier than the second edge, when the shortest
# reset (one cycle) is released. The clear of its fan-in therefore has two
# cycles. Clock gates of the domain only clock flops that are in reset.
set_multicycle_path -setup 2 -from $core_launch -through $core_clear -to [reset_domain_pins clk_core]
set_multicycle_path -hold  1 -from $core_launch -through $core_clear -to [reset_domain_pins clk_core]
set_multicycle_path -setup 2 -from $cfg_launch  -through $cfg_clear  -to [reset_domain_pins clk_cfg]
set_multicycle_path -hold  1 -from $cfg_launch  -through $cfg_clear  -to [reset_domain_pins clk_cfg]

