==========
Run table
==========

Every run that decided something is listed below with the stage it reached.
Records of each group of runs are kept beside this table.

============  ===========  =======  ========  ========  ========  ========  =====  ==================
Run           Stage        Commit   WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Cell area (um2)
============  ===========  =======  ========  ========  ========  ========  =====  ==================
synth-l32     synthesis    fd9eb3d  n/a       n/a       n/a       n/a       n/a    624,734
synth-l64     synthesis    fd9eb3d  n/a       n/a       n/a       n/a       n/a    780,645
synth-l96     synthesis    fd9eb3d  n/a       n/a       n/a       n/a       n/a    1,108,935
place-1       placement    tree     -4.016    -268.779  not run   not run   n/a    1,018,537
place-2       placement    fd9eb3d  -4.112    -175.747  not run   not run   n/a    819,176
place-3       placement    fda8c34  -2.45     -44.65    not run   not run   n/a    819,176
place-4       placement    97555c8  -0.020    -0.035    not run   not run   n/a    835,684
place-5       placement    b5dfb4b  -0.059    -0.168    not run   not run   n/a    850,640
ci-1          placement    dbb96b3  -0.059    -0.168    not run   not run   n/a    850,640
cts-1         clock tree   tree     -0.303    -0.303    0.000     not run   n/a    852,645
route-1       global rt.   tree     -4.429    -134.157  -0.279    0         n/a    not recorded
route-2       global rt.   tree     -0.10     -0.35     -0.033    0         n/a    not recorded
cts-2         clock tree   tree     -0.298    -0.603    0.000     not run   n/a    910,469
route-3       global rt.   tree     -3.820    -83.735   -0.235    0         n/a    not recorded
exp-1         global rt.   tree     -3.820    -81.030   -0.157    0         n/a    not recorded
exp-2         global rt.   tree     -4.123    -170.980  -0.414    0         n/a    not recorded
exp-3         global rt.   59c2b6e  -0.795    not rec.  not run   0         n/a    not recorded
exp-4         global rt.   tree     not run   not run   not run   745       n/a    not recorded
exp-5         global rt.   tree     -0.163    not rec.  -1.097    0         n/a    not recorded
signoff-1     GDS          2bf33bb  -2.038    -25.6     -0.012    0         0      948,844
exp-6         global rt.   a6f87d2  -0.333    -3.364    0.000     0         n/a    not recorded
exp-7         global rt.   78164c1  -0.216    -1.751    0.000     0         n/a    not recorded
ring-0        placement    f2eb74b  -1.169    -15.679   not run   14,735    n/a    872,275
ci-2          placement    ad99efa  -1.041    -17.417   not run   not run   n/a    881,372
signoff-2     GDS          ff04c40  -1.298    -28.88    0.015     0         0      947,672
eco-1         ECO route    caadb06  not run   not run   not run   0         n/a    not recorded
ci-3          placement    bb67c0b  -1.041    -17.417   not run   not run   n/a    881,372
ring-0r       placement    tree     -4.003    -216.012  not run   13,306    n/a    876,907
ring-1        placement    tree     -7.263    -598.006  not run   19,929    n/a    887,245
ring-2        placement    tree     -7.797    -573.143  not run   19,145    n/a    887,443
probe-30      bench        ec2f16b  n/a       n/a       n/a       n/a       n/a    n/a
eco-2         ECO repair   tree     not run   not run   not run   n/a       n/a    not recorded
eco-3         ECO repair   tree     not run   not run   not run   n/a       n/a    not recorded
eco-4         ECO repair   tree     not run   not run   not run   n/a       n/a    not recorded
eco-5         ECO repair   tree     not run   not run   not run   n/a       n/a    not recorded
eco-6         ECO route    tree     -0.448    -7.959    0.000     0         0      not recorded
eco-7         ECO repair   tree     not run   not run   not run   n/a       n/a    not recorded
exp-8         global rt.   tree     -0.098    -0.275    0.000     0         n/a    not recorded
signoff-3     GDS          d2166f2  -0.614    -4.193    0.013     0         0      945,360
signoff-4     GDS          6c9a76e  -0.108    -0.519    0.040     0         0      946,623
ci-4          placement    6c9a76e  0.000     0.000     not run   not run   n/a    883,078
eco-8         ECO repair   tree     -0.229    -1.675    not run   n/a       n/a    not recorded
signoff-5     GDS          9e74b7f  +0.029    0.000     0.047     0         0      946,946
ci-5          placement    08ab3f3  0.000     0.000     not run   not run   n/a    883,078
release-1     GDS          3ba505f  +0.029    0.000     0.047     0         0      946,946
clean-5       GDS          932e8df  n/a       n/a       n/a       0         n/a    946,946
loop-1        unit bench   4474383  n/a       n/a       n/a       n/a       n/a    n/a
trial-1       synthesis    tree     n/a       n/a       n/a       n/a       n/a    689,562
trial-2       synthesis    49aef8b  n/a       n/a       n/a       n/a       n/a    699,472
signoff-6     GDS          b5a8be6  +0.029    0.000     0.047     0         0      946,946
eco-func      bench        bd59438  n/a       n/a       n/a       n/a       n/a    n/a
eco-r1        ECO route    bcb6092  not run   not run   not run   252       n/a    not recorded
eco-r2        ECO route    tree     not run   not run   not run   252       12718  not recorded
eco-r3        ECO route    44a42d9  -10.449   -693.190  -0.216    0         0      not recorded
eco-r4        ECO repair   73ce1db  -10.449   -810.731  -0.216    n/a       n/a    not recorded
ci-6          placement    8d251b6  0.000     0.000     not run   not run   n/a    883,078
eco-p1        ECO clock    tree     -8.24     -364.26   not run   n/a       n/a    not recorded
eco-func-2    bench        9409c19  n/a       n/a       n/a       n/a       n/a    n/a
eco-r5        ECO repair   tree     -0.545    -1.981    not run   n/a       n/a    not recorded
eco-t1        ECO repair   tree     -0.017    -0.017    not run   n/a       n/a    not recorded
probe-24      bench        tree     n/a       n/a       n/a       n/a       n/a    n/a
eco-p2        ECO repair   tree     n/a       n/a       n/a       n/a       n/a    not recorded
eco-r6        ECO route    9409c19  0.000     0.000     not run   not rec.  171    984,415
ci-7          placement    9409c19  0.000     0.000     not run   not run   n/a    883,078
eco-r7        ECO repair   a24ad55  -1.052    -11.012   0.000     0         0      not recorded
eco-p3        ECO route    7ee61d3  -3.432    -150.110  not run   n/a       n/a    not recorded
eco-p4        ECO repair   7ee61d3  -12.704   -488.056  not run   n/a       n/a    not recorded
eco-t2        ECO repair   tree     -1.046    -17.325   not run   n/a       n/a    982,841
ci-8          placement    385d7c1  0.000     0.000     not run   not run   n/a    883,078
eco-r8        ECO GDS      385d7c1  -0.178    -1.150    0.000     0         0      986,201
eco-p5        ECO repair   tree     0.000     0.000     0.000     n/a       n/a    not recorded
eco-s0        sign-off     385d7c1  +0.048    0.000     +0.080    n/a       n/a    n/a
eco-q         sign-off     tree     n/a       n/a       n/a       n/a       n/a    n/a
eco-fig       sign-off     tree     +0.048    0.000     +0.080    n/a       n/a    n/a
eco-fig2      sign-off     tree     n/a       n/a       n/a       n/a       n/a    986,201
eco-rel0      sign-off     f4ba722  +0.048    0.000     +0.080    n/a       0      986,201
eco-fig3      sign-off     f4ba722  n/a       n/a       n/a       n/a       n/a    986,201
signoff-e1    sign-off     f4ba722  +0.048    0.000     +0.080    n/a       0      986,201
release-1.1   sign-off     f4ba722  +0.048    0.000     +0.080    n/a       0      986,201
eco-p6        ECO GDS      78de08e  -0.178    -1.150    n/a       n/a       n/a    not recorded
ci-9          placement    78de08e  0.000     0.000     not run   not run   n/a    883,078
lp-2          ECO GDS      1f2feb9  -0.077    -0.375    0.000     0         0      not recorded
lp-2-signoff  sign-off     d4db788  +0.141    0.000     +0.041    n/a       0      977,867
lp-3          ECO GDS      tree     -0.026    -0.026    0.000     0         0      not recorded
lp-3-signoff  sign-off     6b4e8e7  +0.191    0.000     +0.043    n/a       0      978,110
release-1.2   sign-off     b048076  +0.191    0.000     +0.043    n/a       0      978,110
full-1.2      sign-off     c9c0e5a  +0.191    0.000     +0.043    n/a       0      978,110
ci-10         placement    e990b4b  0.000     0.000     not run   not run   n/a    883,078
size-1        ECO GDS      tree     +0.033    0.000     +0.032    0         0      not recorded
lp-4          ECO GDS      0151574  +0.033    0.000     +0.032    0         0      not recorded
lp-4-signoff  sign-off     0151574  +0.238    0.000     +0.043    n/a       0      978,127
lp-4-buffers  ECO GDS      0151574  n/a       n/a       n/a       n/a       n/a    not recorded
release-1.2b  sign-off     efb8d1a  +0.238    0.000     +0.043    n/a       0      978,127
full-1.2b     sign-off     0151574  +0.238    0.000     +0.043    n/a       0      978,127
ci-11         placement    5efa229  0.000     0.000     not run   not run   n/a    883,078
equiv-1       proof        b0fb55a  n/a       n/a       n/a       n/a       n/a    n/a
est-power-0   power        tree     n/a       n/a       n/a       n/a       n/a    n/a
est-power-1   power        tree     n/a       n/a       n/a       n/a       n/a    n/a
ci-12         placement    4aeed3c  0.000     0.000     not run   not run   n/a    883,078
frame-1.1     power        fe9b9ae  n/a       n/a       n/a       n/a       n/a    n/a
frame-1.2     power        fe9b9ae  n/a       n/a       n/a       n/a       n/a    n/a
spare-probe   probe        tree     n/a       n/a       n/a       n/a       n/a    not recorded
review-sim    probe        tree     n/a       n/a       n/a       n/a       n/a    n/a
review-place  placement    tree     -0.486    not rec.  not run   not run   n/a    not recorded
spare-1       ECO route    fe9b9ae  -0.501    not rec.  not rec.  0         0      not recorded
t1            clock tree   tree     not rec.  not rec.  not rec.  not run   n/a    not recorded
t2            stopped      tree     not run   not run   not run   not run   n/a    not recorded
spare-2       global rt.   6eb859b  not rec.  not rec.  not rec.  not run   n/a    not recorded
t3            placement    tree     0.000     0.000     not run   not run   n/a    922,009
full-1.3      sign-off     9f69754  +0.313    0.000     +0.039    0         0      998,158
s1            sizing       tree     not rec.  not rec.  not rec.  n/a       0      not recorded
s2            stopped      tree     not run   not run   not run   n/a       n/a    not recorded
s3            sizing       d9e6b4b  +0.103    0.000     +0.008    n/a       0      not recorded
spare-3       ECO GDS      c9fd3fe  +0.103    0.000     +0.008    0         0      998,553
signoff-s3    sign-off     c9fd3fe  +0.323    0.000     +0.038    n/a       0      998,553
whole-1.3     power        1452490  n/a       n/a       n/a       n/a       n/a    n/a
reach-1       metal ECO    c9fd3fe  n/a       n/a       n/a       n/a       0      998,553
reach-1-sig   sign-off     1452490  n/a       n/a       n/a       n/a       0      n/a
release-1.3   sign-off     1452490  +0.323    0.000     +0.038    n/a       0      998,553
full-1.3b     sign-off     1452490  +0.323    0.000     +0.038    n/a       0      998,553
ci-13         placement    e98ea58  0.000     0.000     not run   not run   n/a    883,078
s3-slack      sign-off     fc6d04b  +0.323    0.000     +0.038    n/a       n/a    n/a
before-1.3    reset rep.   83eaafd  -4.416    not rec.  not rec.  n/a       n/a    n/a
rst-1         sizing GDS   66d2664  +0.144    0.000     +0.008    0         0      not recorded
ci-14         placement    66d2664  0.000     0.000     not run   not run   n/a    883,078
rst-1-sig     sign-off     66d2664  not rec.  not rec.  not rec.  n/a       0      not recorded
rst-2         sizing GDS   2b221dc  +0.145    0.000     +0.007    0         0      996,010
rst-2-sig     sign-off     2b221dc  +0.361    0.000     +0.040    n/a       0      996,010
release-1.4   sign-off     6a47d5d  +0.361    0.000     +0.040    n/a       0      996,010
rst-formal-1  proof        83eaafd  n/a       n/a       n/a       n/a       n/a    n/a
full-1.4      GDS          f605190  +0.145    0.000     +0.007    0         0      not recorded
full-1.4-sig  sign-off     f605190  +0.361    0.000     +0.040    n/a       0      996,010
============  ===========  =======  ========  ========  ========  ========  =====  ==================

Timing is setup at the slow corner in func mode, and hold is the worse of
the slow and fast corners. The runs marked "tree" ran on a working tree, as
their record says ("Run record: first pass of scan, clock tree and route"). ci-1 is .ci/run on a clean
clone with an empty HOME, which passed in 926 s: the bench (11 runs) and
mutants (27 of 30, 16 of 20), the flow through placement with its checks,
the early sign-off run (sdc, constrained and exceptions) and the floorplan
check with its self-test. Its placement repeated place-5 exactly. The synthesis runs are
recorded in "Run record: lane count from first synthesis" and the placement
runs in "Run record: trial placement". cts-2, route-3 and the runs named exp
are recorded in "Run record: profile bank channels and repair on the global
route"; exp-1 and exp-2 were stopped before repair, and the hold of exp-5 is
before hold repair. signoff-1 is the first full run of make signoff on a
clean checkout, recorded in "Run record: first full sign-off run", with
sign-off's own figures (DRC is the router's count). ci-2 is .ci/run on a clean clone with an empty HOME and four threads,
which passed in about 23 minutes, the mutants included. ci-3 is the same at
eight threads on the landed content, which passed in about 23 minutes too. signoff-2 is the
second full run, recorded in "Run record: second full sign-off run" with
sign-off's own figures, and eco-1 a probe of the incremental ECO route on its
routed database, which stopped on DRT-1010. exp-6 and exp-7
are recorded in "Run record: profile bank channels entered at their mouths",
with their global-route figures after repair; exp-6 ran a6f87d2 with the
clock buffer fix of 78164c1. The ring runs are
recorded in "Run record: correlator ring floorplan at placement". Their
overflow is that of a first global route without extra iterations, ring-1
and ring-2 ran the region script before it was committed, and ring-0r a
placement script with the timing-driven pass turned off. probe-30 is a probe of
the first path's result_count mutant in a scratch copy of the RTL with all
12 bench runs (specification, section 11.3). The runs named eco ran the ECO
stage on the routed database of signoff-2 as its script changed, recorded
in "Run record: ECO on the routed extraction"; eco-6 is the one that ran to
the end, and its figures are the flow's on the scaled extraction, made in a
session of its own. exp-8 is
recorded in "Run record: repair transition limit and shared SRAM ties",
with its global-route figures after repair. signoff-3 is the third full
run, recorded in "Run record: third full sign-off run" with sign-off's own
figures, and signoff-4 the fourth, recorded in "Run record: fourth full
sign-off run"; its WNS is the recovery check, since setup is met. ci-4 is
.ci/run at four threads on main with 6c9a76e merged, which passed in about
25 minutes. eco-8 is a probe of the ECO's repairs at cause on signoff-4's
routed database, by script and without routing, recorded in "Run record:
ECO on the routed extraction"; its figures are the flow's after the reset
sizing, on the routed extraction. signoff-5 is the fifth full run, recorded
in "Run record: fifth full sign-off run" with sign-off's own figures; its
stages before the ECO were taken from signoff-4's build by make's content
stamps, and it is the first run with SIGNOFF PASS. ci-5 is .ci/run at four
threads on 08ab3f3, which passed in 1,190 seconds. release-1 is the release run of 1.0
on signoff-5's database, recorded in "Run record: release 1.0". clean-5 is make from an
empty build folder at eight threads through the GDS and the views, whose
databases, netlist and views equal signoff-5's byte for byte and whose GDS
differs only in its date stamps; it ran no sign-off, so its timing is not
listed. It is recorded in "Run record: fifth full sign-off run".

loop-1 is the timing loop's unit bench and its self-test on the former timing
of DR-25. trial-1 and trial-2 are the trial syntheses of the two revisions of
the frame marker, eco-func the sign-off command's function checks on the
patched copy, signoff-6 make signoff of release 1.0 from an empty build folder,
and eco-r1 to eco-r4 the ECO's route and repair, eco-r2 stopped after three
passes of the detailed router, all recorded in "Run record: frame marker ECO
for release 1.1". The DRC column of eco-r2 and eco-r3 is the router's count,
and the timing of eco-r3 and eco-r4 is the routed ECO's extraction before any
repair, read without (eco-r3) and with (eco-r4) the new unit's module
instance. ci-6 is .ci/run on a clean clone of 8d251b6 with an empty HOME at four
threads, which passed in 2,060 seconds: the function checks of both
configurations, the timing loop's unit bench and its self-test, the flow
through placement, whose figures repeat signoff-6's, the early sign-off run
and the floorplan check.

eco-p1 is a placement-estimate timing of eco-r4's clocked database (revision
2), by a script outside the flow. eco-func-2 is the sign-off command's
function checks on revision 4 of the patch, with the runs sfd and
sfd_patterns in the patched copy's main bench. eco-r5 ran the ECO on revision
3 to the repair before the route, and its route was stopped. eco-t1 is
revision 4 to the same step in a separate build folder at four threads,
stopped in its fourth round. The timing of eco-r5 and eco-t1 is the flow's, on
the placement estimate, after the repair step's last legalization, and that
of eco-p1 the same estimate before any repair. probe-24 carried a shadow of the timing
loop's search_q with mutant 24 through all 16 bench runs in a scratch copy of
the RTL (specification, section 11.4). All are recorded in "Run record:
frame marker ECO for release 1.1". eco-p2 ran the fixed clk_cfg trim
branch of the ECO's repair copy on eco-r6's repaired placement, by a script
outside the flow. eco-r6 is revision 4 through the repair before the route
(timing and cell area after its last legalization) and a route that was
stopped in its first antenna round with 171 violations (the router's count);
its global route's overflow was not kept. ci-7 is .ci/run on a
clean clone of 9409c19 with an empty HOME, which passed in 1,472 seconds, its
placement repeating ci-6's. eco-r7 is the route of eco-r6's placement without
antenna rounds (overflow 0, 0 violations, the router's count) and the repair
on its routed extraction, which read -3.432 ns before the repair and -1.052
ns after it, and then stopped in legalization. eco-p3 read eco-r7's routed
database and slow extraction by scripts outside the flow (worst paths, nets
against release 1.0's extraction, cell area in 100 um bins). eco-t2 is the
spread placement and the slow-scaled repair before the route in a separate
build folder at eight threads, and eco-p4 eco-r7's repaired placement under
the same estimate; the timing of both is the slow corner on a global-route
estimate. ci-8 is .ci/run on a clean clone of 385d7c1 with an empty
HOME, with the function checks of both configurations beside the flow
through placement: it passed in 766 seconds, its placement repeating
ci-7's, while run eco-r8's route took eight threads of the same machine. eco-r8 is make
eco-release at eight threads on 385d7c1 from an empty ECO folder, to the GDS;
its timing is the flow's own extraction of the final route, and the sign-off
command reads +0.048 ns on the same database (eco-fig). eco-p5 is a last
sizing stage with an incremental route, run on a copy of eco-r8's database
outside the flow and stopped in its detailed route (timing after sizing, on
the flow's extraction). eco-s0 is the sign-off command on eco-r8's database,
stopped after its frozen check failed; eco-q its frozen check and goals
alone on the regenerated exceptions, and eco-fig and eco-fig2 the figure
checks run with --record. All are recorded in "Run record: frame marker ECO
for release 1.1". signoff-e1 is `signoff run signoff/rxbb_eco.toml --record` on
eco-r8's database (SIGNOFF PASS), eco-rel0 and release-1.1 the runs with
--release on the same database, the first failing only its record on the
utilization figure that eco-fig3 then wrote, the second SIGNOFF PASS. eco-p6
timed eco-r8's final database outside the flow with either SPEF (the flow's,
the sign-off command's) and either cell Liberty (the kit's, the command's):
-0.178 ns with the kit's and +0.048 ns with the command's, whichever SPEF;
the row gives the kit's. ci-9 is .ci/run on a clean clone of 78de08e
("Release 1.1") with an empty HOME, which passed in 798 seconds. The DRC column of these runs is the sign-off command's.

lp-2 and lp-3 are make lp-release at eight threads, release 1.2 on the
pins of release 1.1; lp-3 reran only the routed repair, with the late port
register buffers of flow/scripts/eco_lp.tcl as committed in 6b4e8e7. Their
WNS and TNS are the flow's timing of the final route with the kit's cell
Liberty. lp-2-signoff and lp-3-signoff are `signoff run
signoff/rxbb_lp.toml --record` on them: lp-2-signoff failed its clocks
check on one port register (0.529 ns after the mean, limit 0.5 ns),
lp-3-signoff passed. lp-2-frozen is the frozen check alone on lp-2's clock
tree database (pass). lp-mut-1 and lp-mut-2 are the mutants, and then bench,
coverage and mutants with the new run end_words, on the patched RTL (28 of
30, 18 of 20, both). rebuild-1.1 built release 1.1 again at eight threads
for the power tables, with the same flow figures as eco-r8 (-0.178 ns);
power-e1 and power-lp3 are the power check alone on rebuild-1.1 and lp-3
(33.224 and 21.209 mW). release-1.2 is `signoff run signoff/rxbb_lp.toml
--release` on lp-3. full-1.2 is make signoff (release 1.2) on a clean clone of c9c0e5a with an
empty build folder: SIGNOFF PASS, every own check passing, its final netlist
and DEF byte for byte those of lp-3. formal-1 is make lp-formal (sby with four processes): survivors 25, 30, 101 and 105 proved equivalent by k-induction
at depth 4, each miter failing on its bad input. ci-10 is .ci/run on a clean clone of e990b4b ("Release 1.2") with an
empty HOME, which passed in 586 seconds. lp-place-power is the power check alone on lp-2's
placed database, which stopped because extraction found no routed net. All are recorded in "Run record: release 1.2, pins,
clock leaves and port skew".

size-1 ran the sizing stage (flow/scripts/size_lp.tcl) on a copy of lp-3's
ECO database in a trial folder, and its own report session after it; its
timing is that of the stage's extraction with the kit's cell Liberty. lp-4
is make lp-release at eight threads with the sizing stage, which reran only
8_size, fill and GDS on lp-3's stages; its WNS and hold are the flow's
timing of the final route with the kit's Liberty (slow setup, fast hold).
lp-4-signoff is `signoff run signoff/rxbb_lp.toml --record` on lp-4 (SIGNOFF
PASS, 30 checks), release-1.2b the run with --release on the same database
(SIGNOFF PASS, 31 checks, its DRC without the kit's extra rules).
lp-4-buffers is a probe outside the flow that counted the buf_1 cells of
lp-4's sized database by output slew and load on its slow extraction. All
are recorded in "Run record: release 1.2, sizing on the routed extraction". full-1.2b is make signoff (release 1.2) on a clean
clone of 0151574 with an empty build folder: SIGNOFF PASS, every own check
passing, its final netlist and DEF byte for byte those of lp-4. ci-11 is .ci/run on a clean clone of 5efa229 with an
empty HOME, which passed in 542 seconds. equiv-1 is make lp-equivalence, the eleven module
proofs of release 1.2 against release 1.1, all passed with every check task
failing. est-power-0 and est-power-1 are the
project's power estimate before the route (checks/placed_power.py): the
first run directly on the placement database of lp-3 in a scratch folder
(13.28 mW with ideal clocks), the second make lp-placed-power-selftest on
lp-3's and lp-4's clock tree database, 21.39 mW, self-test passed. ci-12
is .ci/run on a clean clone of 4aeed3c with an empty HOME, which passed in
425 seconds.

frame-1.1 and frame-1.2 are the power check alone, with the frame window
(the bench's workload_start_ns to workload_end_ns), on release 1.1's
database and on lp-4's (signoff/rxbb_eco_frame.toml and
signoff/rxbb_lp_frame.toml): 48.803 and 37.802 mW, against 33.224 and
21.210 mW over the whole run. spare-probe is the sign-off command's
structure, equivalence, crossings, electrical, constraints and clocks checks
on lp-4's database with the spare clusters added and not routed (all
passed); review-sim and review-place are the spare plan's review probes:
the RTL and gate-level benches, the reset X-check and the scan shift on the
stitched netlist with spares (all passed), and the same placement with and
without the clusters (setup WNS -0.478 and -0.486 ns on the estimate, the
same mean displacement). spare-1 is release 1.3's first flow, buf_1 barred
from every repair and no buffer of the timing-driven global placement kept:
its clock stage first stopped on a spare (ODB-0370, DR-56), then it reached
53.76% at the clock tree and 54.03% at global route, routed with 0 DRC at
-0.501 ns on its extraction, and was cut off in the ECO stage with the
session. t1 (a trial folder) and spare-2 (a clean clone) kept the
placement's buffers with buf_1 still barred: 51.49% at placement and 53.30%
at the clock tree; spare-2 was stopped at global route. t2 was stopped
before its results were read. t3 placed with the weak buffer sizing of the
final flow (51.23%, 75 buf_1 over 0.4 ns on the estimate) and was cut off
with the session. full-1.3 is make signoff on a clean clone of 9f69754 with
an empty build folder (1 h 44 min at eight threads): SIGNOFF FAIL on
antenna, electrical (49 pins over the 1.0 ns bar) and record, with 27
checks and every own check passing; its timing is the sign-off command's.
s1, s2 and s3 ran the sizing stage on copies of full-1.3's ECO database: s1
with an antenna repair on the incremental global route (five violations
after the detailed route, not kept), s2 stopped when its script was edited
under it, s3 the stage of d9e6b4b (flow timing with the kit's Liberty,
slow setup and fast hold). spare-3 is make spare-release at eight threads on
full-1.3's stages with the sizing stage of c9fd3fe, which reran only the
sizing stage, fill and GDS; signoff-s3 is `signoff run
signoff/rxbb_spare.toml --record` on it (SIGNOFF PASS, 30 checks) and
whole-1.3 the power check alone without the window (21.308 mW). reach-1 is
make spare-reach-trial on a copy of spare-3's final database: four nets
through spare inverter pairs, 20 nets rerouted, 0 DRC and antenna
violations, no cell changed; reach-1-sig is make spare-reach-signoff on it (frozen with
the base layers, equivalence, DRC and LVS: all four passed). release-1.3 is `signoff run
signoff/rxbb_spare.toml --release` on spare-3 after the record was committed
(SIGNOFF PASS, 31 checks). full-1.3b is make signoff on a clean clone of
1452490 with an empty build folder and HOME: SIGNOFF PASS, every own check
passing, final DEF and netlist byte for byte spare-3's. ci-13 is .ci/run
on a clean clone of e98ea58 with an empty HOME, passed in 590 seconds. All are recorded in "Run record:
release 1.3, spare cells, transition bar, frame power".

s3-slack is the slack check alone on release 1.3's final database, rebuilt
in this session from fc6d04b's flow, whose timing script shows that the
sign-off command enables no clear arc. before-1.3 is make
check-reset-assertion on that build's sizing stage with the in-domain rule
only (worst slack, SRAM pins at slow). rst-1 is make rst-release (release
1.4) at eight threads: its first clock stage was stopped when the repairs
chased clears launched from the reset ports, and the stages from synthesis
ran again after reset_func.sdc made those false. rst-1-sig is make
signoff-1.4 with RECORD on it: SIGNOFF FAIL on electrical alone (A_DOUT[62]
of the code table at 69.12 fF), every own check passing. rst-2 reran the
sizing stage with its SRAM output step, fill and GDS; rst-2-sig is make
signoff-1.4 with RECORD on it (SIGNOFF PASS, 30 checks, every own check
passing). release-1.4 is ``signoff run signoff/rxbb_rst.toml --release`` on
rst-2 after its record was committed (SIGNOFF PASS, 31 checks, lock and
record included). ci-14 is .ci/run on a clean clone of 66d2664 with an empty HOME,
passed in 862 seconds beside rst-1. rst-formal-1 is make rst-formal.
full-1.4 is make signoff on a clean clone of f605190 with an empty build
folder and HOME: every stage to the GDS in about 1 h 32 min, final DEF,
netlist and sizing database byte for byte rst-2's; its sign-off command and
own checks were stopped unread at the end of the session. full-1.4-sig is
make signoff run again in that clone with a new empty HOME, every stage up
to date (signoff 1.6d): SIGNOFF PASS, 30 checks, record included and lock
N/A (no lock beside the clone), every own check passing, figures as
rst-2-sig's (excerpt full-1.4-sig_summary.txt). All are
recorded in "Run record: release 1.4, reset assertion timed and gated".
