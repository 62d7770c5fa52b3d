073 CI after release 2.3
========================

``.ci/run`` ran in a clean clone at commit 09f0541, which differs from the tag
``release-2.3`` by one comment in the flow settings, with a cleared
environment (``env -i``, PATH alone) and an empty HOME, after the release run
(run 072) on the same machine. It exits 0 in 647 s, against 618 s for run
069, which had no drain run.

``make ci`` ran, on the 1.1 GHz grade, the lock, design and bench checks
(17 of 17), mutants and coverage, synthesis and the flow through placement,
the early sign-off on the placed DEF, the two-step equivalence of the placed
netlist with the RTL, the floorplan check, the four-state check, the
corrector bench and ``make drain`` with two lanes and one. ``make ci-grade
GRADE=1250`` then ran the bench at the grade's clock, synthesis at 800 ps and
the flow through placement, the early sign-off, the equivalence and the
floorplan check::

    PASS  bench        17 of 17 items passed, 28 s      (1.1 GHz)
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 172 s
    PASS  sdc          40 of 40 items passed, 140 s     (early, 1.1 GHz)
    check_floorplan: pass (build/layout/3_place.def)
    XCHECK PASS
    BENCH PASS                                          (corrector, drain, drain with one lane)
    PASS  bench        17 of 17 items passed, 27 s      (1.25 GHz)
    PASS  sdc          40 of 40 items passed, 136 s     (early, 1.25 GHz)
    check_floorplan: pass (build_1250/layout/3_place.def)

All four equivalence proofs ended EQUIVALENT (exit 0). CI runs neither the
layout past placement nor the wrap runs, which ``make signoff`` runs.
