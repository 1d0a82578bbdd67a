# ============================================================================
# clock_skew.tcl
# Clock arrival at port and crossing registers
# ============================================================================

source flow/rxbb/setup.tcl
source flow/lib/kit.tcl

# One corner per session: with several corners loaded, the fast view can
# get slow delays.
set odb_path $::env(CHECK_ODB)
set spef_path $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set sdc_path [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/rxbb_func.sdc"}]

# Limits of the specification. The port registers of one clock lie within
# 0.35 ns of each other, and the clk_cfg crossing registers within 0.15 ns of
# the clk_core ones on average.
set port_skew_limit [expr {[info exists ::env(CHECK_PORT_SKEW)] ? $::env(CHECK_PORT_SKEW) : 0.35}]
set crossing_limit  [expr {[info exists ::env(CHECK_CROSSING_OFFSET)] ? $::env(CHECK_CROSSING_OFFSET) : 0.15}]

set misses 0

proc miss {text} {
    global misses
    incr misses
    puts "MISS  $text"
}

proc verdict {} {
    global misses odb_path corner
    if {$misses} {
        puts "CLOCK SKEW FAIL ($misses misses) on $odb_path at $corner"
        exit 1
    }
    puts "CLOCK SKEW PASS on $odb_path at $corner"
    exit 0
}

# ----------------------------------------------------------------------------
# Design, views and parasitics
# ----------------------------------------------------------------------------

foreach path [list $odb_path $spef_path $sdc_path] {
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

set ::clock_tree_built 1
read_sdc $sdc_path
foreach clock {clk_core clk_cfg} {
    if {[get_clocks -quiet $clock] eq ""} {
        miss "clock $clock is not defined by $sdc_path"
        verdict
    }
    if {![[sta::find_clock $clock] is_propagated]} {
        miss "clock $clock is not propagated"
        verdict
    }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

proc flops_of {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
            dict set flops [get_full_name $cell] $clock
        }
    }
    return $flops
}

set clock_of [dict merge [flops_of clk_core] [flops_of clk_cfg]]
if {![dict size $clock_of]} {
    miss "no flops found on clk_core or clk_cfg"
    verdict
}

# Flops among the given pins' cells, by the pins' names
proc flops_at {pins names} {
    set found {}
    foreach pin $pins {
        if {[catch {get_property $pin lib_pin_name} name] || $name ni $names} continue
        set cell [get_full_name [get_cells -of $pin]]
        if {[dict exists $::clock_of $cell]} {
            lappend found $cell
        }
    }
    return [lsort -unique $found]
}

# Port registers: D reached from an input, or Q reaching an output, through
# combinational logic only. Clocks, resets and the scan ports, which are
# timed in shift mode, are left out.
proc budgeted {ports} {
    set kept {}
    foreach port $ports {
        set name [get_full_name $port]
        set skipped 0
        foreach pattern {clk_core clk_cfg rst_core_n rst_cfg_n scan_en scan_mode scan_in* scan_out*} {
            incr skipped [string match $pattern $name]
        }
        if {!$skipped} {
            lappend kept $port
        }
    }
    return $kept
}

set inputs [budgeted [all_inputs]]
set outputs [budgeted [all_outputs]]
set port_flops [lsort -unique [concat \
    [flops_at [get_fanout -from $inputs -endpoints_only -flat] {D}] \
    [flops_at [get_fanin -to $outputs -startpoints_only -flat] {CLK}]]]

# Crossing registers: each clk_cfg flop's D cone and Q fanout, through
# combinational logic, for clk_core flops
set crossing {}
foreach cell [dict keys $clock_of] {
    if {[dict get $clock_of $cell] ne "clk_cfg"} continue
    set partners [concat \
        [flops_at [get_fanin -to [get_pins $cell/D] -startpoints_only -flat] {CLK}] \
        [flops_at [get_fanout -from [get_pins $cell/Q] -endpoints_only -flat] {D}]]
    set partners [lmap other $partners {expr {[dict get $clock_of $other] eq "clk_core" ? $other : [continue]}}]
    if {[llength $partners]} {
        dict set crossing $cell 1
        foreach other $partners {
            dict set crossing $other 1
        }
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising arrival at the clock pin, midway between the early and late paths,
# so that the derates of the constraints cancel
proc arrival {cell} {
    set pin [get_pins $cell/CLK]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Count, min, mean, max and spread of a group, in ns
proc group_figures {cells} {
    set times {}
    foreach cell $cells {
        set time [arrival $cell]
        if {$time eq ""} {
            miss "no clock arrival at $cell/CLK"
            continue
        }
        lappend times $time
    }
    if {![llength $times]} {
        return {}
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [dict create count [llength $times] min [lindex $times 0] mean $mean \
        max [lindex $times end] spread [expr {[lindex $times end] - [lindex $times 0]}]]
}

proc by_clock {cells clock} {
    return [lmap cell $cells {expr {[dict get $::clock_of $cell] eq $clock ? $cell : [continue]}}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set groups [list \
    "all flops"          clk_core [by_clock [dict keys $clock_of] clk_core] \
    "all flops"          clk_cfg  [by_clock [dict keys $clock_of] clk_cfg] \
    "port registers"     clk_core [by_clock $port_flops clk_core] \
    "port registers"     clk_cfg  [by_clock $port_flops clk_cfg] \
    "crossing registers" clk_core [by_clock [dict keys $crossing] clk_core] \
    "crossing registers" clk_cfg  [by_clock [dict keys $crossing] clk_cfg]]

puts [format "clock arrival at %s, %s, SPEF %s (%d warnings)" $corner $odb_path $spef_path $spef_warnings]
puts [format "%-19s %-9s %6s %8s %8s %8s %8s" group clock count "min ns" "mean ns" "max ns" "skew ns"]
set means {}
foreach {group clock cells} $groups {
    if {![llength $cells]} {
        miss "no $group on $clock"
        continue
    }
    set figures [group_figures $cells]
    if {![dict size $figures]} continue
    dict set means $group $clock [dict get $figures mean]
    puts [format "%-19s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $group $clock [dict get $figures count] \
        [dict get $figures min] [dict get $figures mean] [dict get $figures max] [dict get $figures spread]]
    if {$group eq "port registers" && [dict get $figures spread] > $port_skew_limit} {
        miss [format "port registers on %s spread %.3f ns, above %.3f ns" $clock [dict get $figures spread] $port_skew_limit]
    }
}

if {[dict exists $means "crossing registers" clk_core] && [dict exists $means "crossing registers" clk_cfg]} {
    set offset [expr {[dict get $means "crossing registers" clk_cfg] - [dict get $means "crossing registers" clk_core]}]
    puts [format "crossing registers: clk_cfg mean against clk_core mean %+.3f ns (limit %.3f ns)" $offset $crossing_limit]
    if {abs($offset) > $crossing_limit} {
        miss [format "clk_cfg crossing registers %+.3f ns from clk_core, beyond %.3f ns" $offset $crossing_limit]
    }
}

verdict
