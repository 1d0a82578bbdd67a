# ============================================================================
# stage.tcl
# Stage databases, constraints and reports
# ============================================================================

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/lib/pins.tcl

set build_dir $::env(BUILD_DIR)

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

proc load_stage {name} {
    read_db $::build_dir/$name.odb
}

proc save_stage {name} {
    write_db $::build_dir/$name.tmp.odb
    file rename -force $::build_dir/$name.tmp.odb $::build_dir/$name.odb
}

proc report_file {name} {
    file mkdir $::build_dir/reports
    return $::build_dir/reports/$name
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reads each SDC while capturing the log, and counts every object that a
# constraint names but the design lacks, which OpenSTA reports only as a
# warning.
proc read_constraints {files} {
    set unmatched 0
    foreach file $files {
        utl::teeStringBegin
        set failed [catch {read_sdc $file} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            utl::error FLW 1 "$file: $message"
        }
        foreach line [split $log "\n"] {
            if {[regexp {WARNING STA-\d+.*(not found|matches nothing|no objects)} $line]} {
                incr unmatched
            }
        }
    }

    # A block that times reset assertion enables the clear arcs and reads its
    # exceptions after the func constraints, except where the constraints
    # are written out for the views
    if {[info exists ::reset_assertion_sdc] && ![info exists ::writing_views] && $::env(SDC_FUNC) in $files} {
        sta::set_preset_clr_arcs_enabled 1
        incr unmatched [read_constraints [list $::reset_assertion_sdc]]
    }
    return $unmatched
}

# The flow's own transition limit for repairs. It stays out of the views'
# constraints.
proc set_repair_limits {} {
    set_max_transition $::repair_max_transition [current_design]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc is_filler {master} {
    return [regexp {^sg13g2_(fill|decap)_} [$master getName]]
}

# Standard cells without fill and decap, plus macros, over the core area
proc utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![is_filler $master]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [dict create cells $cells macros $macros core $core_area \
        percent [expr {100.0 * ($cells + $macros) / $core_area}]]
}

proc report_utilization {} {
    set figures [utilization]
    puts [format "utilization  cells %.0f um2  macros %.0f um2  core %.0f um2  %.2f%%" \
        [dict get $figures cells] [dict get $figures macros] \
        [dict get $figures core] [dict get $figures percent]]
}

proc report_cell_counts {file} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    set handle [open $file w]
    set total 0
    foreach master [lsort [dict keys $counts]] {
        puts $handle [format "%-34s %7d" $master [dict get $counts $master]]
        incr total [dict get $counts $master]
    }
    puts $handle [format "%-34s %7d" total $total]
    close $handle
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup repair. The resizer can string a row of single-fanout buffers onto a
# path and then fail on it (21 buf_1 in series, 2.3 ns, on the slicer's slot
# sum after the tree). Each such row is taken out again, and its paths are
# repaired once more without new buffers.
proc repair_setup {} {
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -skip_buffer_removal

    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getITerms]] != 2} continue
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
                lappend chained [$inst getName]
            }
        }
    }
    puts "repair  [llength $chained] chained buffers removed"
    if {[llength $chained] == 0} {
        return
    }
    set cells [get_cells $chained]
    if {[llength $cells] != [llength $chained]} {
        utl::error FLW 20 "chained buffers not found by name"
    }
    remove_buffers {*}$cells
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
}
