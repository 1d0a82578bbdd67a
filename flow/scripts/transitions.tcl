# ============================================================================
# transitions.tcl
# Weak buffers and the worst signal transition, for release 1.3's reports
# ============================================================================

# One line: the buf_1 count, those whose output transition is over the given
# threshold (ns), and the worst transition at any signal net's driver, clock
# nets aside, at the corner and with the parasitics loaded. Clock gate
# outputs are left out by kind, because before the tree is built their nets
# are not propagated clocks.
proc weak_buffers {threshold} {
    set count 0
    set slow 0
    set worst 0.0
    set worst_pin none
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_filler $master] || [string match *lgcp* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin is_clock]} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew eq "INF"} continue
            if {[$master getName] eq "sg13g2_buf_1"} {
                incr count
                if {$slew > $threshold} { incr slow }
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    return [format "buffers  buf_1 %d, %d over %.2f ns  worst signal transition %.3f ns at %s" \
        $count $slow $threshold $worst $worst_pin]
}

# Every buf_1 whose output transition at the current corner and parasitics
# is over the threshold is replaced by the next size, buf_2 and then buf_4,
# until it meets the threshold; spares (dont_touch) are left alone. Returns
# the count of cells replaced.
proc size_weak_buffers {threshold} {
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_1" || [$inst isDoNotTouch]} continue
        set cell [get_cells [$inst getName]]
        foreach larger {sg13g2_buf_2 sg13g2_buf_4} {
            if {[get_property [get_pins [$inst getName]/X] slew_max] <= $threshold} break
            replace_cell $cell $larger
            incr sized
        }
    }
    return $sized
}
