067 CI on the tag release-2.2
=============================

``.ci/run`` ran in a clean clone at the tag ``release-2.2`` (commit 68862bd)
with a cleared environment (``env -i``, PATH alone) and an empty HOME, beside
the release run (run 066) on the same machine. It exits 0 in 753 s, against
810 s for release 2.1 (run 063), which also ran the patched copy's bench under
each ECO configuration.

``make ci`` ran, on the 1.1 GHz grade, the lock, design and bench checks
(17 of 17), mutants and coverage, synthesis and the flow through placement,
the early sign-off on the placed DEF, the two-step equivalence of the placed
netlist with the RTL, the floorplan check, the four-state check and the
corrector bench on the patched copy of ``tb/``. ``make ci-grade GRADE=1250``
then ran the bench at the grade's clock, synthesis at 800 ps and the flow
through placement, the early sign-off, the equivalence and the floorplan
check::

    PASS  bench        17 of 17 items passed, 30 s      (1.1 GHz)
    PASS  coverage     3 of 3 items passed, 31 s
    PASS  mutants      2 of 2 items passed, 160 s
    PASS  sdc          40 of 40 items passed, 132 s     (early, 1.1 GHz)
    check_floorplan: pass (build/layout/3_place.def)
    XCHECK PASS
    PASS  bench        17 of 17 items passed, 40 s      (1.25 GHz)
    PASS  sdc          40 of 40 items passed, 174 s     (early, 1.25 GHz)
    check_floorplan: pass (build_1250/layout/3_place.def)

All four equivalence proofs ended EQUIVALENT (exit 0). CI runs neither the
layout past placement nor the wrap runs, which ``make signoff`` runs.
