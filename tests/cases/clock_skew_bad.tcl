# ============================================================================
# clock_skew_bad.tcl
# Database copy with one port register clocked late
# ============================================================================

# Deliberate test input for the clock skew check: four delay cells in front
# of the clock pin of the register that drives dec_valid, which puts it
# about a nanosecond behind the other clk_core port registers. The check
# must fail on the result.

source flow/rxbb/setup.tcl
source flow/lib/kit.tcl

read_db $::env(CHECK_ODB)
foreach path [kit_liberty slow] {
    read_liberty $path
}

set register [get_cells -of [get_fanin -to [get_ports dec_valid] -startpoints_only -flat]]
set clock_pin [get_pins -of $register -filter "name == CLK"]
if {[llength $clock_pin] != 1} {
    error "no single register drives dec_valid"
}
set location [lmap value [lrange [[[ord::get_db_block] findInst [get_full_name $register]] getOrigin] 0 1] {
    ord::dbu_to_microns $value
}]
for {set index 0} {$index < 4} {incr index} {
    insert_buffer -net [get_nets -of $clock_pin] -load_pins $clock_pin -buffer_cell sg13g2_dlygate4sd1_1 \
        -location $location -buffer_name late_clock_$index
}
puts "[get_full_name $register] clocked behind four delay cells"

write_db $::env(CHECK_BAD_ODB)
