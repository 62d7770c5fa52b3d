072 Release run on the tag release-2.3
======================================

The release run built both layouts, both sign-offs under the release bars
with the own checks, the corrector bench, the drain run with two lanes and
one and both wrap runs of each grade, and both hand-offs, in clean clones at
the tag ``release-2.3`` (commit efcb814) with ``build/`` and ``build_1250/``
linked to empty cache folders. The two grades ran side by side, ``make
grade-signoff GRADE=1100 SIGNOFF_FLAGS=--release`` and the same with
``GRADE=1250``, which is what ``make signoff SIGNOFF_FLAGS=--release`` runs
one grade after the other, and then ``make grade-handoff`` for each grade,
which is ``make handoff``. The lines of the run are in
``runs/release-2.3-excerpt.txt``.

Both final DEFs equal those of the last trials in the working tree (run 071),
so every layout figure of run 071 holds for the release.

=========================================== ======================= =========================
result                                      1.1 GHz                 1.25 GHz
=========================================== ======================= =========================
final DEF (sha256)                          4fee912d, as run 071    56c5683e, as run 071
sign-off under the release bars             SIGNOFF PASS, 29        SIGNOFF PASS, 29
record against run 071                      22 of 22                22 of 22
setup at SS, hold at FF                     +48.7 ps, +10.4 ps      +57.2 ps, +10.7 ps
bench, gate-level runs                      17 of 17, 24 of 24      17 of 17, 24 of 24
four-state, floorplan, scan shift           pass                    pass
target check                                pass, 1,606 hold class  fail: 2,056 hold class
                                            cells, aim 1,800        cells, aim 1,900
spare check, pin check (0 of 390 differ)    pass                    pass
corrector bench                             pass, 65,556 plan ends  pass
``make drain``, two lanes and one           pass                    pass
wrap run                                    38,012,154 cycles       38,012,181 cycles
one-block wrap run                          33,180 cycles           33,243 cycles
hand-off: abstract, access, SDC, scan       0 faults, 11,713        0 faults, 11,713
description                                 flip-flops in 24 chains flip-flops in 24 chains
``release.txt``                             release 2.3, layout     release 2.3, layout
                                            revision 2.3            revision 2.3-1250
=========================================== ======================= =========================

``make grade-signoff`` ends with ``grade-signoff 1100: every check passed``
and ``grade-signoff 1250: failed: check_targets``, the listed miss. Release
2.3 is therefore signed off in full at 1.1 GHz, and at 1.25 GHz it has
``SIGNOFF PASS`` with one own check open.

The period sweep of the twelve runs on the release 2.3 RTL, run in the
working tree after the release run, passes 72 of 72 at 0.795, 0.83, 0.87,
0.909, 0.95 and 1.0 ns.

Each sign-off's DRC deck covered a draw of 76 of the die's 378 windows. Four
further draws on the same GDS (``signoff run ... --only drc --seed N``, seeds
1 to 4) passed with no violation and bring the union to 175 windows at 1.1
GHz and 174 at 1.25 GHz. The 203 and 204 windows left hold 3,589 and 4,605
standard cells, most of them in 36 and 41 windows of standard cells, and the
rest lie mostly over the SRAM macros or the keep-out
(``runs/072-drc-windows-1100.txt`` and ``runs/072-drc-windows-1250.txt``).
