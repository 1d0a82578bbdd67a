# ============================================================================
# reset_assertion.tcl
# Reset assertion paths through cleared flops
# ============================================================================

source flow/rxbb/setup.tcl
source flow/lib/kit.tcl

# One mode and one corner per session. CHECK_SPEF names the extraction, or
# is "placement" for the placement estimate.
set odb_path  $::env(CHECK_ODB)
set spef_path $::env(CHECK_SPEF)
set corner    $::env(CHECK_CORNER)
set mode      $::env(CHECK_MODE)
set sdc_path  constraints/rxbb_$mode.sdc
# Flow constraints read after the specification's (the same-domain
# exception of release 1.4), or none
set extra_sdc [expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : ""}]
set detail_path [expr {[info exists ::env(CHECK_DETAIL)] ? $::env(CHECK_DETAIL) : ""}]

set misses 0

proc miss {text} {
    global misses
    incr misses
    puts "MISS  $text"
}

proc verdict {} {
    global misses odb_path corner mode
    if {$misses} {
        puts "RESET ASSERTION FAIL ($misses misses) on $odb_path, $mode mode at $corner"
        exit 1
    }
    puts "RESET ASSERTION PASS on $odb_path, $mode mode at $corner"
    exit 0
}

# ----------------------------------------------------------------------------
# Design, views and parasitics
# ----------------------------------------------------------------------------

if {$mode ni {func shift}} {
    miss "unknown mode $mode"
    verdict
}
foreach path [concat $odb_path $sdc_path $extra_sdc [expr {$spef_path eq "placement" ? {} : $spef_path}]] {
    if {![file exists $path]} {
        miss "missing $path"
        verdict
    }
}
read_db $odb_path
if {[catch {kit_liberty $corner} liberty_files]} {
    miss "unknown corner $corner"
    verdict
}
foreach path $liberty_files {
    read_liberty $path
}

# The clear arcs (RESET_B to Q) are left out of timing unless enabled
sta::set_preset_clr_arcs_enabled 1

if {$spef_path eq "placement"} {
    set_kit_rc
    estimate_parasitics -placement
} else {
    utl::teeStringBegin
    set failed [catch {read_spef $spef_path} message]
    set spef_log [utl::teeStringEnd]
    if {$failed} {
        miss "read_spef: $message"
        verdict
    }
    set spef_warnings [regexp -all -line {^\[WARNING (ORD|STA)-\d+\].*} $spef_log]
    if {$spef_warnings} {
        miss "$spef_path does not match the database ($spef_warnings warnings)"
    }
}

set ::clock_tree_built [expr {$spef_path ne "placement"}]
foreach path [concat $sdc_path $extra_sdc] {
    utl::teeStringBegin
    set failed [catch {read_sdc $path} message]
    set sdc_log [utl::teeStringEnd]
    if {$failed} {
        miss "read_sdc $path: $message"
        verdict
    }
    if {[regexp -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no objects).*} $sdc_log line]} {
        miss "$path: $line"
    }
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# Each domain's reset starts at its synchronizer's second flop, or at the
# port in shift mode, where the synchronizer is bypassed
set domains {
    core {sync u_core_reset_sync.stage2* port rst_core_n clock clk_core other clk_cfg}
    cfg  {sync u_cfg_reset_sync.stage2*  port rst_cfg_n  clock clk_cfg  other clk_core}
}

set block [ord::get_db_block]

proc is_macro_pin {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return 0
    }
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# The worst path of a category, by slack
proc keep_worst {key slack endpoint} {
    global worst
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $endpoint]
    }
}

if {$detail_path ne ""} {
    close [open $detail_path w]
}

foreach {domain facts} $domains {
    set clock [dict get $facts clock]
    set other [dict get $facts other]
    set sync {}
    foreach cell [get_cells -quiet [dict get $facts sync]] {
        if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
            lappend sync $cell
        }
    }
    set port [get_ports -quiet [dict get $facts port]]
    if {[llength $sync] != 1 || [llength $port] != 1} {
        miss "$domain: synchronizer or reset port not found"
        continue
    }
    set launch [list [get_pins [get_full_name $sync]/CLK] $port]

    # The domain's cleared flops: every RESET_B that the reset reaches
    set reset_pins {}
    foreach pin [get_fanout -from [list [get_pins [get_full_name $sync]/Q] $port] -endpoints_only -flat] {
        if {![catch {get_property $pin lib_pin_name} name] && $name eq "RESET_B"} {
            lappend reset_pins $pin
        }
    }
    puts [format "reset_assertion %s %s %s cleared flops %d" $mode $corner $domain [llength $reset_pins]]
    if {[llength $reset_pins] < 100} {
        miss "$domain: only [llength $reset_pins] cleared flops found"
        continue
    }

    # Paths through the clear arcs, by their endpoints, then every path from
    # the synchronizer to the SRAM pins and ports, gating paths included,
    # which bounds when those pins settle
    foreach delay {max min} {
        foreach pass {clear all} {
            set through [expr {$pass eq "clear" ? [list -through $reset_pins] : {}}]
            set worst [dict create]
            set counts [dict create]
            set ends [find_timing_paths -from $launch {*}$through -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach end $ends {
                set pin [$end pin]
                set slack [$end slack]
                if {![string is double -strict $slack]} continue
                # Recovery and removal at a cleared flop's own RESET_B are timed without the clear arcs
                if {![catch {get_property $pin lib_pin_name} name] && $name eq "RESET_B"} continue
                # An antenna diode's pin ends a path bound by the ports' max delay, but samples nothing
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell ne "" && [string match sg13g2_antenna* [get_property $cell ref_name]]} continue
                set slack [expr {$slack * 1e9}]
                if {[get_ports -quiet [get_full_name $pin]] ne ""} {
                    set category ports
                } elseif {[is_macro_pin $pin]} {
                    set category sram
                } elseif {[$end target_clk] ne "NULL" && [get_name [$end target_clk]] eq $other} {
                    set category other
                } else {
                    set category same
                }
                dict incr counts $category
                keep_worst $category $slack [get_full_name $pin]
                if {$slack < 0.0} {
                    dict incr counts $category.failing
                }
            }

            set categories [expr {$pass eq "clear" ? {other sram ports same} : {sram ports}}]
            foreach category $categories {
                set label [dict get {other "into the other clock" sram "into SRAM pins" ports "to output ports"
                    same "inside the domain"} $category]
                if {$pass eq "all"} {
                    set label "$label, all"
                }
                if {![dict exists $worst $category]} {
                    puts [format "reset_assertion %s %s %s %s %-27s no path" $mode $corner $domain $delay $label]
                    if {$category eq "same" && $delay eq "max"} {
                        miss "$domain $delay: no path inside the domain, so the clear arcs are not timed"
                    }
                    continue
                }
                lassign [dict get $worst $category] slack endpoint
                set failing [expr {[dict exists $counts $category.failing] ? [dict get $counts $category.failing] : 0}]
                puts [format "reset_assertion %s %s %s %s %-27s endpoints %5d failing %5d worst %8.3f at %s" \
                    $mode $corner $domain $delay $label [dict get $counts $category] $failing $slack $endpoint]
                if {$slack < 0.0} {
                    miss "$domain $delay $label: $failing endpoints fail, worst $slack ns at $endpoint"
                }
                if {$detail_path ne ""} {
                    set target [expr {$category eq "ports" ? [get_ports $endpoint] : [get_pins $endpoint]}]
                    set handle [open $detail_path a]
                    puts $handle "==== $mode $corner $domain $delay $label"
                    close $handle
                    report_checks -from $launch {*}$through -to $target -path_delay $delay \
                        -format full -digits 3 >> $detail_path
                }
            }
        }
    }
}

verdict
