068 The port interface and the corrector bench as locked
========================================================

The lock now holds the port interface (``tb/nrc_port_if.sv``) and the
corrector bench (``tb/nrc_corrector_tb.sv``) in the versions that the two
patches of the bench copy made of them. Both files were copied into ``tb/``
byte for byte, and a comparison before the copy found the patched files equal
to the locked ones. ``make corrector``, ``make wrap`` and ``make
wrap-one-block`` now run on ``tb/`` as it stands. The bench copy, its patches,
``make corrector-locked`` and the ``corrector_locked`` row of
``signoff/pending`` are gone. No RTL, constraint or layout file changed, so
the layouts, the sign-off results and the revision marks of release 2.2 stand
(run 066).

Before the copy, at commit e2eaf71, the lock check failed::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 11 locked files are missing or changed: tb/nrc_corrector_tb.sv, tb/nrc_port_if.sv

After it, at commit 91b6fcc, at each grade's bench clock
(``make bench``, ``signoff run --only lock,design,bench``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        17 of 17 items passed, 37 s

======================================= ==================== ====================
run                                     1.1 GHz, 0.909 ns    1.25 GHz, 0.795 ns
======================================= ==================== ====================
lock, design and bench checks           pass (3 of 3 checks) pass (3 of 3 checks)
corrector bench (``make corrector``)    pass, 65,556 plan    pass, 65,556 plan
                                        ends checked         ends checked
wrap run (``make wrap``)                pass, 38,012,154     pass, 38,012,181
                                        cycles, 184 s        cycles, 177 s
one-block wrap run                      pass, 33,180 cycles  pass, 33,243 cycles
======================================= ==================== ====================

The bench figures (8.807 and 10.069 Gsample/s, gap 42,024 cycles, QP answer
in 5 cycles, BIST 20,484 cycles) and the cycle counts of both wrap runs equal
those of run 066, which ran the same two files from the patched copy. The
corrector bench reads PLAN_END 4 after 65,539 plan ends at both clocks.

The port interface is also part of every gate-level run, so the sign-off's
gate-level check ran again on the release 2.2 netlists of both grades (final
DEFs ae10a567 and 05f97a18, as in run 066), with ``signoff run --only
lock,gatesim``::

    PASS  gatesim      24 of 24 items passed, 1777 s     (1.1 GHz)
    PASS  gatesim      24 of 24 items passed, 1738 s     (1.25 GHz)

CI (run 069) ran ``.ci/run`` in a clean clone of commit dc88836 with a
cleared environment and an empty HOME. It exits 0 in 618 s: the lock, design
and bench checks at both grades, mutants and coverage, the flow through
placement with the early sign-off, the four equivalence proofs (EQUIVALENT),
the floorplan and four-state checks, and the corrector bench on ``tb/`` as it
stands (``BENCH PASS``, 65,556 plan ends checked).

Coverage and mutants at the 1.25 GHz clock, the rest of each grade's
sign-off and the hand-offs were not run again; they read neither changed
file beyond the bench runs above, and their run 066 results stand.
