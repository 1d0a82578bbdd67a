=================================================================
Run record: release 1.4, reset assertion timed and gated
=================================================================

Release 1.4 is release 1.3 with the reset patch (rst/rtl.patch, applied
after release 1.2's power patch into build/rst_src), built by release 1.3's
flow in build/rxbb_rst (flow/rst.mk) on the same outline, pins, floorplan
and spare plan. Its sessions time reset assertion through the clear arcs
(specification, section 5.2).

Cause
-----

Each domain's synchronizer changes on a clock edge, and its output reaches
every flop's RESET_B through a reset tree about one clk_core period deep at
the slow corner. A cleared flop's Q then changes through its RESET_B to Q
arc. OpenSTA and OpenROAD time that arc only after
``sta::set_preset_clr_arcs_enabled 1``, which defaults to 0. Neither the
flow's sessions nor the sign-off command set it: the command's timing
script (build/signoff/s3-slack/timing/func/slow_1p08V_125C/sta.tcl of run
s3-slack, ``--only slack`` on release 1.3) enables recovery, removal and
gated-clock checks and nothing else. So no check compared the clears with
any clock edge.

checks/reset_assertion.tcl (``make check-reset-assertion``) enables the arcs
and lists, for each synchronizer, the worst path through the domain's
cleared flops into the other clock, the SRAM pins and the ports, and the
worst clear inside the domain against two cycles, in both modes at slow and
fast, one session each. Run before-1.3 is the report on release 1.3's routed
database (the extraction of its sizing stage, rebuilt from commit fc6d04b's
flow in this session) with only the in-domain exception
(flow/rxbb_rst/reset_domain.sdc). Its slow func lines (full excerpt in
runs/excerpts/before-1.3_reset_assertion.txt)::

    reset_assertion func slow core max into the other clock   endpoints    53 failing    32 worst   -1.350 at u_axi_lite_slave/axi_rdata[8]$_DFFE_PN0P_/D
    reset_assertion func slow core max into SRAM pins         endpoints   734 failing   185 worst   -4.416 at u_profile_accumulator/u_profile_bank0/u_macro/B_DIN[5]
    reset_assertion func slow core max to output ports        endpoints    81 failing    77 worst   -1.263 at tx_trigger
    reset_assertion func slow core max inside the domain      endpoints 14368 failing     4 worst   -0.902 at u_slicer/u_slicer_gate.u_gate/GATE
    reset_assertion func slow cfg max into the other clock    endpoints   822 failing   143 worst   -1.118 at u_timing_loop/positive_limit_q$_DFFE_PN0P_/D
    RESET ASSERTION FAIL (7 misses) on build/rxbb_spare/8_size.odb, func mode at slow

The fast corner and shift mode passed. The same run is the report's
self-test (``make check-reset-assertion-selftest``), which passes only when
the report rejects release 1.3's SRAM pins and ports.

On release 1.3's placement (placement estimate) the core's clear paths
into the SRAMs and ports were already 0.7 to 1.5 ns short with a reset
tree of 3 to 4 ns, and the configuration fields' clears reached deep core
logic (delimiter_length into the frame marker's counter, -0.81 ns). No
reset tree is fast enough for those, so the design was changed where the
paths lacked margin.

Fix
---

The reset patch changes nothing at the ports in simulation without delays
(the main bench passes 16 of 16, and a scratch bench of a configuration
reset in mid-frame, written from the interface specification and not kept,
passed on both releases), so it has no port-level test that fails before
it.

1. Every SRAM enable is ANDed with the core synchronizer output. A macro is
   off from the edge at which the core domain enters reset, and the clears
   of its address, data and write flops are not seen. Their clear paths are
   false in the flow (flow/rxbb_rst/reset_func.sdc), and the gating path is
   timed.
2. dec_valid, tx_trigger, rpt_valid and adc_phase are ANDed with the core
   synchronizer output. rpt_data and dec_bit count only with their strobes,
   and scan_out is read only in shift mode.
3. The configuration fields that the core reads through deep logic reach it
   through multiplexers that select their reset values while the
   configuration synchronizer output is low.
4. The flow enables the clear arcs in every session that reads the func
   constraints (flow/lib/stage.tcl, flow/rxbb_rst/setup.tcl) and reads the
   exceptions above with two cycles for a clear inside its own domain. The
   views' SDC is written without them.

The first revision of the gates ANDed the bypassed reset, so in shift mode
rst_core_n reached the outputs combinationally against the reset port's
8.333 ns bound and the outputs' 16 ns budgets (-10.98 ns at placement). The
gates and multiplexers are now open in shift mode. The first clock stage of
run rst-1 then found 2,432 violating endpoints (worst -2.057 ns at
axi_rdata[31]): its repairs leave scan_mode free, so the ports reached every
cleared flop through the bypass within their 8.333 ns bound. It sized the
reset trees up with 147 buf_16 and left 53.38% against release 1.3's 53.20%.
Clears launched from the ports are now false (in func mode the bypass is
off, and in shift mode the tester holds the resets steady), and the stage
ended at 53.10% with setup and hold met.

The first sign-off of run rst-1 (rst-1-sig, commit 66d2664) then ended
SIGNOFF FAIL on electrical alone, 29 checks and every own check passing::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_correlator_bank/u_code_table/u_macro/A_DOUT[62] 69.12 fF (at most 64)

The pin drove a placement buffer 232 um away, which the ECO stage had left
unbuffered. The sizing stage now gives each SRAM output loaded with more
than 48 fF on the routed extraction a buf_4 beside the pin
(flow/rxbb_rst/size.tcl). Run rst-2 reran only sizing, fill and GDS: five
outputs buffered (four of the code table, one of the timestamp log, 48.55 to
69.26 fF), no DRC or antenna violation after the stage's reroute.

Result
------

rst-2-sig (``make signoff-1.4 RECORD=--record`` on rst-2, commit
2b221dc) ended with SIGNOFF PASS, 30 checks passed, and every own check
passed, the reset assertion report among them (excerpts in
runs/excerpts/rst-2-sig_summary.txt and rst-2_reset_assertion.txt). The
worst clear paths at slow, func, before and after, are listed below.

=================================  ==================  ==================
Clear paths at slow, func          Release 1.3 (ns)    Release 1.4 (ns)
                                   before-1.3          rst-2
=================================  ==================  ==================
Core into clk_cfg                  -1.350 (32 ends)    +0.921
Core into SRAM pins                -4.416 (185 ends)   gated; enables
                                                       +1.270
Core to ports                      -1.263 (77 ends)    gated; +2.239
Core inside the domain, 2 cycles   -0.902 (4 ends)     +0.723
Configuration into clk_core        -1.118 (143 ends)   +0.891
Configuration to ports             +4.360              +3.703
=================================  ==================  ==================

The fast corner and shift mode passed on both releases. The release run
release-1.4 (``--release`` on rst-2 after the record was committed) ended
with SIGNOFF PASS, 31 checks, the lock and the record included. ``make
signoff`` on a clean clone of f605190 with an empty build folder and HOME
(full-1.4) rebuilt every stage to the GDS with a final DEF, netlist and
sizing database byte for byte rst-2's; its sign-off part was stopped unread
at the end of the session, and make signoff run again in that clone
(full-1.4-sig) ended with SIGNOFF PASS, 30 checks, every own check passing.
The rest of the
block against release 1.3 is listed below.

=============================  ================  ================
Figure                         Release 1.3       Release 1.4
                               (signoff-s3)      (rst-2-sig)
=============================  ================  ================
Setup, sign-off (ns)           +0.323            +0.361
Hold, sign-off (ns)            +0.038            +0.040
Setup slow / hold fast, flow   +0.103 / +0.008   +0.145 / +0.007
Frame power (mW)               37.92             37.55
Utilization                    53.44%            53.37%
Cell area (um2)                998,553           996,010
Synthesized cells              36,409            36,512
Worst transition, flow (ns)    0.916             0.884
=============================  ================  ================

Not checked: the flow's exceptions (two cycles inside a domain, false paths
at the gated pins and fields, and from the reset ports) rest on the
arguments of the specification, section 5.2, and no proof or bench checks
them. Gate-level simulation with delays was not run. The power over the
whole run was not measured for release 1.4. Mutant 31 of the command's draw
on the patched RTL survives and is proved equivalent by ``make rst-formal``
(run rst-formal-1). CI (run ci-14, .ci/run on a clean clone of 66d2664 with
an empty HOME, beside run rst-1's flow) passed in 862 seconds.
