064 Release 2.2 sources: the drain mend and the drain run
=========================================================

Release 2.2 is a full-layer revision, so the release 2.1 change set goes into
the sources themselves: the RTL, the model, the bench, the wrap cases and the
SVF generator of ``eco/`` 0001 to 0004 are applied to ``rtl/``, ``model/``,
``tb/`` and ``scripts/`` (commit 6bebcd1). The port interface and the
corrector bench stay locked at release 2.0.2, so their part of 0003 became
the two patches in ``tb/patches/``, which ``make corrector``, ``make wrap``
and ``make wrap-one-block`` apply to a copy of ``tb/`` (commit 2cb085a). The
revision marks become 0x4E520202 and 0x64E52001.

Cause
-----

The sequencer leaves the drain at the first cycle in which ``accum_idle`` is
high, and the accumulator raised it whenever its input register, run, pending
update and update pipeline were empty. A run opens only with the first result
of a block inside the geometry, so a frame whose blocks inside the geometry
were all still in the input stage or the lanes at the frame end had nothing
open, the drain ended at once, and the fit, search and plan write read the
cleared words. The mend (commit 2173df5) adds a flag that the frame start
clears and that is set when the accumulator takes a result of the current
frame with the frame-end mark, inside the geometry or not; ``accum_idle`` now
needs it as well. The result's frame comes from the epoch bit that the
accumulator already kept, so a frame-end result of a cut-off frame cannot set
it.

The drain run
-------------

``+test=drain`` sends 45 frames whose totals follow from the specification,
each with GEOMETRY, FIT_FLOOR 0x00100007, SLOPE 0 and BUDGET 0xFFFFFFFF: one
block of zero samples (PLAN_TOTAL 32); two blocks of CTU (0, 0), the second
with the frame-end mark and offered 0 to 40, 48 and 64 cycles after the
first's last beat (64); and three blocks outside a 4 x 1 geometry, 300 idle
cycles, then the frame-end block at CTU (0, 0) (66). Each plan is also held to
the model's plan, CTU and region words. The geometry run of the sign-off list
runs the same frames after its own checks, since the list holds twelve runs.

============================================ ============================= =====================
run                                          accumulator of 6bebcd1        accumulator of 2173df5
============================================ ============================= =====================
``+test=drain``, 0.909 and 0.795 ns          BENCH FAIL, 336 errors, 37 of pass, 0 errors
                                             45 totals wrong
``+test=geometry``, 0.909 and 0.795 ns       BENCH FAIL after the note     pass
                                             "drain cases"
both with LANES = 1 (a second top with       fail, 37 totals wrong         pass
``defparam``)
``make wrap-one-block`` (64 frames)          fail, satd 0 bits 0 nz 0      pass, 33,149 cycles
                                             where 3960, 90, 16 expected
``make wrap`` (65,537 frames)                \-                            pass, 38,012,123 cycles
twelve sign-off runs at 0.909 ns             \-                            12 of 12
``make corrector`` (patched copy)            \-                            pass, count 4 after
                                                                           65,539 plan ends
``make corrector-locked``                    \-                            fail: ``PLAN_END count
                                                                           1 after 65,536 plan
                                                                           ends, 0 expected``
============================================ ============================= =====================

Some failing lines before the mend, at 0.909 ns::

    ERROR drain frame of one block: PLAN_TOTAL reads 1, 32 expected
    ERROR drain frame of two blocks, the second 0 cycles late: PLAN_TOTAL reads 1, 64 expected
    drain frame of two blocks, the second 34 cycles late: PLAN_TOTAL 1, 64 expected
    drain frame of two blocks, the second 35 cycles late: PLAN_TOTAL 64, 64 expected
    drain frame with blocks outside the geometry ...: PLAN_TOTAL 4, 66 expected

Two blocks fail up to 34 cycles apart and pass from 35 on. After the mend
every drain frame's plan loads 253 edges after its frame end (328 for the
frame with blocks outside the geometry), against 200 before at 1 x 1, since
the drain now waits for the lanes. The 8K gap does not change: the workload
reads GAP after its figures and finds 42,024 at both clocks, equal to its
``gap_cycles`` figure.

The corrector bench as locked expects the count of release 2.0.2 and fails on
the release 2.1 count, so it stands in ``signoff/pending`` as
``corrector_locked``; ``make corrector`` runs it with its patch.

Not covered
-----------

The drain run's totals are written by hand from the specification, so they
do not follow a change of the model. Its frames use flat blocks and a default
slope, so they do not reach the fit's division or a spread of QPs. A
frame-end result that never reached the accumulator would now hold the drain
for good, where it ended the drain early before; no run reached such a
state.
``tools/bench_run.sh`` gives the simulator neither the kit's cell models nor
``-nospecify``, so it serves the corrector bench but not the top-level
design description; the drain runs above were made with those options added.
