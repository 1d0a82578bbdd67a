========================
Run record: release 1.0
========================

release-1 is `signoff run signoff/rxbb.toml -j 8 --release --out
build/signoff/release`, run on 21 December 2026 in a clean checkout of
commit 3ba505f with its build folder linked to signoff-5's. It judged the
databases, views and outputs that signoff-5 had built ("Run record: fifth
full sign-off run"). The commits after signoff-5's flow (9e74b7f) change only
signoff/pending, documents, run records and the generator of the
integration notes' tables; none is an input of a stage.

The verdict was SIGNOFF PASS with the release bars: 30 checks pass, and
frozen, rebuilt, levels and faults had nothing to judge, each with its
reason (excerpt release-1_command.txt). Against signoff-5 two more checks
passed: lock, which had nothing to compare in signoff-5's folder and found the
project's copy of the locked limits unchanged here, and record,
which found all 21 figures of runs/signoff.csv within 2% (each equal, as the
run read the same databases). Its notes, stated plainly:

* drc: the kit's extra rules were not run, as the command leaves them out of
  a release of over 10,000 cells; signoff-5 ran them on the same GDS, and
  they passed. Density was not checked in either run, and the SRAMs are
  black boxes, not checked inside.
* lvs: the four SRAM masters are black boxes.
* equiv and rtl: compared with scan_en and scan_mode at 0; the scan outputs
  are not compared.
* mutants: survivors 4, 26 and 30 of all modules and 100 and 104 of the
  control modules, each with its reason in the specification, section 11.3.
* power: activity from a run without cell delays, so glitch power is left
  out; the SRAMs have a typical view only, so the 32.0 mW is an estimate.
* ir: static, with ideal supplies on the TopMetal1 pin shapes.

The run took 31 minutes, 26 of them in DRC.
