# ============================================================================
# synth.tcl
# Synthesis to the approved cell list
# ============================================================================

yosys -import
source flow/$::env(DESIGN)/setup.tcl

set build_dir   $::env(BUILD_DIR)
set top         $design
set kit_root    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib    $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

set handle [open $::env(APPROVED_DIR)/removed.txt]
set removed [split [string trim [read $handle]] "\n"]
close $handle

# Scan flops come only from scan insertion, and clock gates only from the RTL
set dont_use {}
foreach cell [concat $removed {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_*lgcp_*}] {
    lappend dont_use -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib
foreach macro $sram_masters {
    read_liberty -lib $kit_root/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

# Lanes and wrappers stay whole: flat synthesis would merge equal registers
# across lanes and blur the macro instance names. Other modules are kept
# only when large, so small glue is optimized with its parent.
synth -top $top -run :fine
setattr -mod -set keep_hierarchy 1 {*}$synth_keep_modules

# Module cost counts each kit cell in two-input NAND equivalents
set nand2_area [rtlil::get_attr -mod -string sg13g2_nand2_1 area]
foreach cell [tee -q -s result.string select -list-mod =A:area] {
    set area [rtlil::get_attr -mod -string $cell area]
    rtlil::set_attr -mod -uint $cell gate_cost_equivalent [expr {max(1, int($area / $nand2_area))}]
}
keep_hierarchy -min_cost $synth_keep_cost
synth -top $top -flatten -run coarse:fine

# ----------------------------------------------------------------------------
# Generic optimization
# ----------------------------------------------------------------------------

# Prefix adders, and no generic ABC pass ahead of the Liberty mapping: the
# default ripple carry misses the period in the lanes' 24-bit accumulators,
# and the generic pass costs the timing loop and slicer about 0.7 ns.
synth -top $top -run fine:check -noabc -extra-map $synth_adder_map
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Flops without reset get a reset pin tied inactive: the list has no
# reset-less flop.
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle
abc -D $synth_period_ps -liberty $cell_lib -constr $constraints {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
