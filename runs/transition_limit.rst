========================================================
Run record: repair transition limit and shared SRAM ties
========================================================

The worst setup and recovery paths of signoff-2, signoff-3 and the ECO
probes run from the band between the west stacks into the profile bank
channels. On
each of them single buf_1 cells drive about 1 mm of wire (200 fF) round the
stacks at 1.2 to 1.6 ns of transition, which the Liberty's limit of 2.5 ns
allows, so no repair of the flow touches them ("Run record: ECO on the
routed extraction"). A tighter limit for the repairs costs area, and the
cell area is 0.2% under the specification's 52% ceiling. The largest area
that does no logic work is the tie cells, about 1,640 of them at 7.26 um2,
one for each tied SRAM input (BIST, mask and unused data pins), because the
floorplan stage gives every load its own tie cell.

Run exp-8 tried both from synthesis to global route, on a working tree of
commit d2166f2 with six threads, and is judged against signoff-3, which ran
the same flow without them:

* Every repair from placement to the ECO held nets to 0.75 ns of transition
  (set_max_transition in the flow only, never in the block's constraints or
  views).
* Each tie cell at an SRAM was shared by up to eight neighbouring pins of the
  same value within 20 um, which removed 1,142 tie cells (8,290 um2).

Results
-------

Figures are the flow's, at the slow corner in func mode, on nominal
parasitics. Hold is the worse of both corners.

==================================  ================  ================
Figure                              signoff-3         exp-8
==================================  ================  ================
Placement setup WNS                 -1.041 ns         0.000 ns
Placement utilization               50.05%            50.26%
Tree utilization                    51.71%            51.91%
Tree delay cells                    148               169
Global route setup WNS, repaired    -0.811 ns         -0.098 ns
Global route setup TNS, repaired    -5.695 ns         -0.275 ns
Worst recovery at global route      -0.16 ns          +1.68 ns
Global route hold                   0.000 ns          0.000 ns
Global route utilization            51.80%            52.18%
Overflow                            0                 0
==================================  ================  ================

The limit takes the weakly driven nets out of the worst paths: setup at
global route came within 0.1 ns for the first time, and the channel
registers' resets meet recovery with margin. It costs about 15,000 um2 more
at placement than the shared ties give back, so the global route stood at
52.18%, over the ceiling by about 3,300 um2. exp-8 was not taken further and
is not in the flow. A limit between 0.75 ns and the Liberty's, applied only
to nets over a length, or a smaller area recovery margin after the tree are
the next candidates to bring it under the ceiling.
