# ============================================================================
# layout_final.tcl
# Hold delay cells of the final database
# ============================================================================

set odb_path $::env(CHECK_ODB)
if {![file exists $odb_path]} {
    puts "MISS  missing $odb_path"
    puts "LAYOUT FINAL FAIL on $odb_path"
    exit 1
}
read_db $odb_path
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold delay cells
# ----------------------------------------------------------------------------

# Each delay cell is counted by what its chain of delay cells ends on: an
# SRAM input, a scan input, flop data or other logic.
set delay_master sg13g2_dlygate4sd1_1

proc final_loads {inst} {
    set loads {}
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq $::delay_master} {
            lappend loads {*}[final_loads $load]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set counts [dict create "SRAM inputs" 0 "scan inputs" 0 "flop data" 0 "other logic" 0 "unloaded" 0]
set delay_cells 0
set delay_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
    }
    if {[$master getName] ne $delay_master} continue
    incr delay_cells
    set delay_area [expr {$delay_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]

    set kind "unloaded"
    foreach iterm [final_loads $inst] {
        set pin [[$iterm getMTerm] getName]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set kind "SRAM inputs"
            break
        } elseif {$pin eq "SCD"} {
            set kind "scan inputs"
        } elseif {$pin eq "D" && $kind ne "scan inputs"} {
            set kind "flop data"
        } elseif {$kind eq "unloaded"} {
            set kind "other logic"
        }
    }
    dict incr counts $kind
}

if {!$cells} {
    puts "MISS  no standard cells in $odb_path"
    puts "LAYOUT FINAL FAIL on $odb_path"
    exit 1
}

puts [format "hold delay cells %s: %d (%.0f um2)" $delay_master $delay_cells $delay_area]
dict for {kind count} $counts {
    puts [format "    %-12s %6d" $kind $count]
}
puts "LAYOUT FINAL PASS on $odb_path"
