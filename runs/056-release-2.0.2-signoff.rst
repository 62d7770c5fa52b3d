056 Sign-off of both grades with the revised bench
==================================================

Both grades were signed off on commit ae9ecff with ``make grade-signoff
GRADE=1100`` and ``make grade-signoff GRADE=1250``, side by side, each
running ``signoff run`` with 8 jobs and then the own checks. The layouts were
not rebuilt: ``make layout`` found every stage current and drew the picture
again, and the final DEFs are those of run 044 (06ade8f2) and run 050
(70c5dffd). Both runs took about 30.5 minutes::

    1.1 GHz   SIGNOFF PASS nickeline_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    1.25 GHz  SIGNOFF PASS nickeline_rc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that the bench feeds, for the 1.25 GHz grade::

    PASS  coverage     3 of 3 items passed, 1228 s
    PASS  bench        17 of 17 items passed, 1228 s
    PASS  gatesim      24 of 24 items passed, 1730 s
    PASS  mutants      2 of 2 items passed, 1816 s
    PASS  record       22 of 22 items passed, 0 s

The four-state check, the floorplan check, the scan shift through the 24
chains, the target check, the spare check, the pin check and the corrector
bench passed after each. ``signoff/pending`` is empty.

Against the last records
------------------------

The record check compares 22 figures of each grade with ``runs/signoff.csv``,
the rows of runs 044 and 050, and all 22 lie within its 2%. None moved at
all: the bench's stimulus, and with it the workload window and the power, is
that of release 2.0.1, and the layouts are unchanged. A ``--record`` run of
the bench checks alone then renewed the bench figures of both grades and left
``runs/signoff.csv`` as it was.

============================ ============= ============= ============= =============
figure                       run 044       this run      run 050       this run
                             (1.1 GHz)                   (1.25 GHz)
============================ ============= ============= ============= =============
setup, func and bist, SS     +29.2 ps      +29.2 ps      +41.5 ps      +41.5 ps
hold, FF                     +10.5 ps      +10.5 ps      +10.4 ps      +10.4 ps
power (outside the macros)   53.22 (12.49) 53.22 (12.49) 60.05 (14.65) 60.05 (14.65)
                             mW            mW            mW            mW
drop                         0.74%         0.74%         0.84%         0.84%
throughput, Gsample/s        8.807         8.807         10.069        10.069
gate-level runs              24 of 24      24 of 24      open          24 of 24
lines, branches              98.4, 97.6%   98.4, 97.6%   open          98.4, 97.6%
mutants (all, control)       28/30, 17/20  28/30, 17/20  open          28/30, 17/20
============================ ============= ============= ============= =============

Coverage is the same at both clocks: 1,361 of 1,383 lines and 603 of 618
branches, with the same lines and branches uncovered. The mutant draw is the
same 30 mutants in both grades, and the same 28 are caught. One is caught by
another run: mutant 105 (``port_wdata[2]`` stuck at 0 in the counter clear)
is credited to regs at 0.909 ns and to resets at 0.795 ns. The mutant table
names one catching run for each mutant, and whether regs also catches it at
0.795 ns was not looked at. The five
survivors are those of release 2.0 at both clocks, in ``nrc_seq``,
``nrc_sram_ctu`` bank 3, ``nrc_regs``, ``nrc_lane`` lane 1 and ``nrc_alloc``,
with the reasons of the verification notes. No mutant survives at one clock
and not at the other.

The bench took 438 s of the 1.1 GHz run and 1,228 s of the 1.25 GHz run,
where it waited for a free job slot behind the timing checks. In the bench
checks alone (run 054), both took about 41 s.
