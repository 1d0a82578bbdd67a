# ============================================================================
# clock.tcl
# Release 1.3's clock trees, round the spare cells
# ============================================================================

# Release 1.0's script (flow/rxbb/clock.tcl), but for one line that keeps
# the spares' tied clock pins out of the channels' mouth buffers.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register and clock gate trees
# ----------------------------------------------------------------------------

# The SRAM clock pins are held out of the tree and get their own branch
# below, since the tree builder would balance them with the registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "clock  [llength $sram_clock_pins] SRAM clock pins held out of the tree"

# Each channel's registers take each clock from a buffer just inside the
# mouth. The builder grows a subtree in the channel below it and balances
# the subtree's delay against the rest, and the route to the buffer runs
# round the stack as the estimate does. The buffer is not marked as a
# timing buffer, or the builder would skip its nets as already buffered
# (CTS-0105). Left to itself, the builder drove
# channel leaves from the band beyond the stack, and their routed clock
# came up to 1 ns later than it planned.
source flow/$design/channels.tcl
dict for {stack banks} $adder_channels {
    set box [channel_box $banks]
    set clock_loads [dict create]
    dict for {name inst} [channel_insts $box] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        # Spare flops and clock gates keep their clock pins on their tie net
        if {[$inst isDoNotTouch]} continue
        dict lappend clock_loads [[$iterm getNet] getName] $iterm
    }
    set x [expr {[$box xMax] - [ord::microns_to_dbu 20.0]}]
    set step [expr {[$box dy] / ([dict size $clock_loads] + 1)}]
    set index 0
    dict for {net loads} $clock_loads {
        set y [expr {[$box yMin] + $step * [incr index]}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffers] clock_mouth_${stack}_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block [$buffer getName]_net]
        $output setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect [$block findNet $net]
        [$buffer findITerm X] connect $output
        puts "clock  $stack channel: [llength $loads] clock pins of $net behind a mouth buffer"
    }
}

# Dummy loads stop the builder with CTS-0118 on this kit, and a tree with
# non-default rules can stop timing repair with ODB-0445, so neither is used.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -balance_levels -apply_ndr none -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------------

# One branch leaves the clk_core port ahead of the tree, with repeaters to
# a buffer in each stack's channel, which drives the clock pins of both
# SRAMs of the stack.
proc port_center {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_core {location} {
    set core [[ord::get_db_block] getCoreArea]
    set margin [ord::microns_to_dbu 5]
    lassign $location x y
    return [list [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
                 [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]]
}

proc add_clock_buffer {name master input_net location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[inside_core $location]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

set core_port_net [[$block findBTerm clk_core] getNet]
set core_port     [port_center clk_core]
set sram_root_net [add_clock_buffer sram_clock_root $sram_clock_buffer $core_port_net $core_port]

# Stacks by quarter of the core
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set stacks {}
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set stack [expr {$y > $middle_y ? "north" : "south"}]_[expr {$x > $middle_x ? "east" : "west"}]
    dict lappend stacks $stack $iterm
}

dict for {stack pins} $stacks {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set target_x [expr {$sum_x / [llength $pins]}]
    set target_y [expr {$sum_y / [llength $pins]}]

    # Repeaters along the way from the port. A west stack's pins face its
    # channel, which opens only to the east, so the way runs across to the
    # mouth, up or down, and back along the channel.
    lassign $core_port start_x start_y
    set corners [list $core_port]
    if {[string match "*_west" $stack]} {
        set box [channel_box [dict get $adder_channels $stack]]
        set mouth_x [expr {[$box xMax] - [ord::microns_to_dbu 20.0]}]
        lappend corners [list $mouth_x $start_y] [list $mouth_x $target_y]
    } else {
        lappend corners [list $target_x $start_y]
    }
    lappend corners [list $target_x $target_y]
    set length 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {int($length / [ord::microns_to_dbu $sram_repeater_distance])}]
    set net $sram_root_net
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / ($count + 1)}]
        foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
            set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$along <= $leg} break
            set along [expr {$along - $leg}]
        }
        set share [expr {$leg > 0 ? double($along) / $leg : 0.0}]
        set x [expr {int([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
        set y [expr {int([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
        set net [add_clock_buffer sram_clock_${stack}_$step $sram_clock_buffer $net [list $x $y]]
    }

    set net [add_clock_buffer sram_clock_$stack $sram_clock_buffer $net [list $target_x $target_y]]
    foreach iterm $pins {
        $iterm connect $net
    }
    puts "clock  $stack stack: [llength $pins] SRAM clock pins behind $count repeaters"
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------

# Buffers in series in front of the given clock pins
proc add_delay {loads count name location} {
    for {set index 0} {$index < $count} {incr index} {
        set net [get_nets -of [lindex $loads 0]]
        insert_buffer -net $net -load_pins $loads -buffer_cell $::clock_delay_buffer \
            -location [lmap value [inside_core $location] {ord::dbu_to_microns $value}] \
            -buffer_name ${name}_[incr ::delay_buffers]
    }
}
set delay_buffers 0

proc sta_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# Adds buffers until the measure reaches the target, from the step that the
# first buffer gives. The measure rises with delay when the sign is 1, and
# falls when it is -1. It may stop short by the given share of a step.
proc delay_to_target {measure sign target loads name location {short 0.0}} {
    set step 0.0
    set count 0
    set previous ""
    while {1} {
        estimate_parasitics -placement
        set value [uplevel #0 $measure]
        puts [format "clock  %s: %.3f ns against %.3f ns after %d delay buffers" $name $value $target $::delay_buffers]
        if {$previous ne ""} {
            set step [expr {abs($value - $previous) / $count}]
        }
        set missing [expr {$sign * ($target - $value)}]
        if {$missing <= $step * $short} break
        set count [expr {$step > 0 ? max(1, int(round($missing / $step))) : 1}]
        set previous $value
        add_delay $loads $count $name $location
    }
    return $value
}

# ----------------------------------------------------------------------------
# Early SRAM clock
# ----------------------------------------------------------------------------

# Delay buffers go in at the root of the register tree until every SRAM
# leads its own registers by the fast corner's margin. The delay is common
# to every register path, so pessimism removal takes its derate out again.
set sram_registers {}
foreach iterm $sram_clock_pins {
    set macro [get_cells [[$iterm getInst] getName]]
    dict set sram_registers [get_full_name $macro] [macro_registers $macro]
}

set tree_roots [lmap pin [sta_loads $core_port_net] {
    expr {[get_full_name $pin] eq "sram_clock_root/A" ? [continue] : $pin}
}]
# On the routed extraction the lead came out 0.43 ns below the tree's
# estimate at the slow corner, where the SRAMs' input hold is 0.97 ns (run
# exp-6: hold -0.18 ns at result0's A_DIN, 413 endpoints), so the tree is
# built with 0.2 ns more lead at the fast corner than section 4 asks.
set sram_lead_allowance 0.2
delay_to_target {sram_lead $sram_registers fast} 1 [expr {$sram_lead_fast + $sram_lead_allowance}] \
    $tree_roots clock_delay $core_port

# The stacks nearer the port lead by more. Delay ahead of their channel
# buffers brings each within the spread of the margin.
dict for {stack pins} $stacks {
    set stack_registers {}
    foreach iterm $pins {
        set macro [[$iterm getInst] getName]
        dict set stack_registers $macro [dict get $sram_registers $macro]
    }
    set stack_buffer [$block findInst sram_clock_$stack]
    set stack_input [get_pins sram_clock_$stack/A]
    delay_to_target [list sram_lead $stack_registers fast] -1 \
        [expr {$sram_lead_fast + $sram_lead_allowance + $sram_lead_spread}] \
        $stack_input sram_clock_${stack}_delay [lrange [$stack_buffer getOrigin] 0 1]
}

# ----------------------------------------------------------------------------
# clk_cfg matched to clk_core
# ----------------------------------------------------------------------------

# clk_cfg has a shallow tree of its own. Delay buffers at its root bring its
# registers to the clk_core insertion delay of the registers that it
# exchanges data with, at the slow corner.
set cfg_registers [clock_registers clk_cfg]
set crossing_registers [crossing_registers $cfg_registers clk_core]
set cfg_port_net [[$block findBTerm clk_cfg] getNet]
set cfg_port     [port_center clk_cfg]
puts "clock  [llength $crossing_registers] clk_core registers exchange data with [llength $cfg_registers] clk_cfg registers"

delay_to_target {dict get [arrival_spread $cfg_registers slow] mean} 1 \
    [dict get [arrival_spread $crossing_registers slow] mean] [sta_loads $cfg_port_net] cfg_clock_delay $cfg_port 0.5
