# ============================================================================
# floorplan.tcl
# Outline, SRAM corner stacks and pin edges of rxbb
# ============================================================================

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# The kit's pitches (0.48 across, 0.42 up) on every signal layer, so the
# tracks meet the cells' pins
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# SRAM corner stacks
# ----------------------------------------------------------------------------

# Each stack starts in a core corner and grows toward the middle of its
# edge. The pins of every SRAM lie on its bottom edge, so R0 faces them
# south and MX north, and each pair faces its pins into the shared channel.
#   instance          corner     orientation
set stacks {
    u_profile_bank0   north_west R0
    u_profile_bank1   north_west MX
    u_profile_bank3   south_west MX
    u_profile_bank2   south_west R0
    u_result0         south_east MX
    u_result1         south_east R0
    u_code_table      north_east R0
    u_timestamp_log   north_east MX
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc sram_instance {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name/*" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 10 "no SRAM instance under $name"
}

array set stack_edge [list north_west $core_uy north_east $core_uy \
                           south_west $core_ly south_east $core_ly]
set srams {}
foreach {name corner orientation} $stacks {
    set inst   [sram_instance $name]
    set master [$inst getMaster]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]

    if {[string match *west $corner]} {
        set x [expr {ceil($core_lx / $track_pitch_x) * $track_pitch_x}]
    } else {
        set x [expr {floor(($core_ux - $width) / $track_pitch_x) * $track_pitch_x}]
    }
    if {[string match north* $corner]} {
        set y [expr {$stack_edge($corner) - $height}]
        set stack_edge($corner) [expr {$y - $macro_channel}]
    } else {
        set y $stack_edge($corner)
        set stack_edge($corner) [expr {$y + $height + $macro_channel}]
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend srams $inst
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows stop a pin strip short of every SRAM. The other sides, which face
# the core and the pin bands, keep the full halo as placement blockages.
cut_rows -halo_width_x $channel_keepout -halo_width_y $channel_keepout

proc clamp_to_core {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

foreach inst $srams {
    set box [$inst getBBox]
    set lx [ord::dbu_to_microns [$box xMin]]
    set ly [ord::dbu_to_microns [$box yMin]]
    set ux [ord::dbu_to_microns [$box xMax]]
    set uy [ord::dbu_to_microns [$box yMax]]
    set pins_north [expr {[$inst getOrient] eq "MX"}]

    # Sideways toward the middle of the die
    set side_lx [clamp_to_core [expr {$lx - $macro_halo}] $core_lx $core_ux]
    set side_ux [clamp_to_core [expr {$ux + $macro_halo}] $core_lx $core_ux]
    create_blockage -inst [$inst getName] -region [list $side_lx $ly $side_ux $uy]

    # Away from the channel
    if {$pins_north} {
        set halo_ly [clamp_to_core [expr {$ly - $macro_halo}] $core_ly $core_uy]
        if {$halo_ly < $ly} {
            create_blockage -inst [$inst getName] -region [list $side_lx $halo_ly $side_ux $ly]
        }
    } else {
        set halo_uy [clamp_to_core [expr {$uy + $macro_halo}] $core_ly $core_uy]
        if {$halo_uy > $uy} {
            create_blockage -inst [$inst getName] -region [list $side_lx $uy $side_ux $halo_uy]
        }
    }
}

# The west channels belong to the profile bank logic, which the placement
# script moves into them after global placement. Until then they are
# blocked, so that other logic does not settle there and reach its
# neighbours around the SRAMs.
foreach {upper lower} {u_profile_bank0 u_profile_bank1 u_profile_bank2 u_profile_bank3} {
    set upper_box [[sram_instance $upper] getBBox]
    set lower_box [[sram_instance $lower] getBBox]
    if {[$upper_box yMin] < [$lower_box yMin]} {
        lassign [list $lower_box $upper_box] upper_box lower_box
    }
    create_blockage -region [list \
        [ord::dbu_to_microns [expr {max([$lower_box xMin], [$upper_box xMin])}]] \
        [ord::dbu_to_microns [$lower_box yMax]] \
        [ord::dbu_to_microns [expr {min([$lower_box xMax], [$upper_box xMax])}]] \
        [ord::dbu_to_microns [$upper_box yMin]]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

constrain_pin_edges
place_pins -hor_layers $pin_layer_edge_we -ver_layers $pin_layer_edge_ns -min_distance_in_tracks -min_distance 2
