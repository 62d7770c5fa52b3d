058 CI on the tag release-2.0.2
===============================

``.ci/run`` ran in a clean clone at the tag ``release-2.0.2`` (commit 80b2ee6)
with a cleared environment (``env -i``, PATH alone) and an empty HOME, beside
the release run (run 057), which was building and signing off the 1.1 GHz
grade on the same machine. It exits 0 in 660 s.

``make ci`` ran, on the 1.1 GHz grade, the lock, design and bench checks
(17 of 17), mutants and coverage, synthesis and the flow through placement,
the early sign-off on the placed DEF, the equivalence of the placed netlist
with the RTL in two steps, the floorplan check, the four-state check and the
corrector bench. ``make ci-grade GRADE=1250`` then ran the bench at the
grade's clock, now with no open run, synthesis at 800 ps and the flow through
placement, the early sign-off, the two-step equivalence and the floorplan
check::

    PASS  bench        17 of 17 items passed, 29 s      (1.1 GHz)
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 150 s
    check_floorplan: pass (build/layout/3_place.def)
    XCHECK PASS
    PASS  bench        17 of 17 items passed, 26 s      (1.25 GHz)
    check_floorplan: pass (build_1250/layout/3_place.def)
    CI exit 0, real 11m0.252s

The four equivalence steps end ``EQUIVALENT (exit 0)``. The 1.25 GHz grade's
mutants and coverage are not run in CI; the sign-off of the grade runs them
(runs 056 and 057). CI took 110 s less than on the tag release-2.0.1-1250
(770 s alone, run 053), though it ran beside a build here, so the two figures
are not taken on the same load.
