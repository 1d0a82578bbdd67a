===========================================
Run record: lane count from first synthesis
===========================================

Runs synth-l32, synth-l64 and synth-l96 synthesized the whole block with
flow/scripts/synth.tcl (yosys 0.69, read_slang, approved list, slow corner)
at each accepted lane count, from the RTL of commit fd9eb3d with only the
LANES parameter changed (read_slang -G LANES=N). The counts are mapped cells
before scan replacement, buffering and the clock tree.

The lanes dominate the count. One lane maps to 258 cells (50 flops), so each
group of 32 lanes adds about 8,300 cells, and the 96-lane bank also builds a
second circular buffer.

The counts are compared with the 31,000 cells of the requirements below.

=========  =========  ==============  ====================  ====================
Run        Lanes      Cells           Cell area (um2)       Sequential (um2)
=========  =========  ==============  ====================  ====================
synth-l32  32         31,726          624,734               363,802
synth-l64  64         38,738          780,645               438,330
synth-l96  96         55,998          1,108,935             645,099
=========  =========  ==============  ====================  ====================

From the yosys report of synth-l32::

    31726 6.25E+05 rxbb
    Chip area for top module '\rxbb': 624734.434800

Decision. The lane count is set to 32, the count nearest 31,000 cells (2.3%
above it). A full search then takes 64 sets of 64 cycles, 4,096 cycles, so
search_cycles times lanes is 131,072 against the limit of 139,264.

Not checked in these runs: timing (synthesis only), and the 64-lane run used
the flow's first scratch build of the same sources.
