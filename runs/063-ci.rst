063 CI on the tag release-2.1
=============================

``.ci/run`` ran in a clean clone at the tag ``release-2.1`` (commit cfe3b37)
with a cleared environment (``env -i``, PATH alone) and an empty HOME, beside
the release run (run 062), which was finishing the 1.25 GHz grade's own checks
on the same machine. It exits 0 in 810 s, against 660 s for release 2.0.2 (run
058); the patched copy's bench under the ECO configuration adds under a
minute a grade. The same run at the first release commit, 39a3d65, beside the
first release run, had passed in 982 s.

``make ci`` ran, on the 1.1 GHz grade, the lock, design and bench checks
(17 of 17), mutants and coverage, synthesis and the flow through placement,
the early sign-off on the placed DEF, the two-step equivalence of the placed
netlist with the RTL, the floorplan check, the four-state check, the corrector
bench on the locked sources, and on the patched copy of release 2.1 the lock,
design and bench checks under ``signoff/nickeline_rc_eco.toml`` and the
corrector bench across the count's wrap. ``make ci-grade GRADE=1250`` then ran
the bench at the grade's clock on both copies, synthesis at 800 ps and the flow
through placement, the early sign-off, the equivalence and the floorplan
check::

    PASS  bench        17 of 17 items passed, 32 s      (1.1 GHz)
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 184 s
    check_floorplan: pass (build/layout/3_place.def)
    PASS  bench        17 of 17 items passed, 30 s      (1.1 GHz, nickeline_rc_eco)
    PASS  bench        17 of 17 items passed, 29 s      (1.25 GHz)
    check_floorplan: pass (build_1250/layout/3_place.def)
    PASS  bench        17 of 17 items passed, 34 s      (1.25 GHz, nickeline_rc_1250_eco)

Both equivalence proofs of each grade ended EQUIVALENT (exit 0). CI runs
neither the wrap run nor the ECO layout, which ``make signoff`` runs.
