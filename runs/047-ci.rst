047 CI on the tag release-2.0.1
===============================

``.ci/run`` ran in a clean clone at the tag ``release-2.0.1`` with a cleared
environment (``env -i``, PATH alone) and an empty HOME. It exits 0 in 434 s,
under the 10 minutes aimed at, with the release run on the same machine.

``make ci`` ran the lock, design and bench checks (17 of 17), mutants and
coverage, synthesis with clock gating and the flow through placement, the
early sign-off on the placed DEF (lock, placement, exceptions, constrained and
sdc pass), the equivalence of the placed netlist with the RTL in two steps
(the synthesized netlist against the RTL, then the placed netlist against the
synthesized one, both ``EQUIVALENT``, exit 0, with ``scan_en`` at 0), the
floorplan check (starting utilization 50.63% in the frozen outline, 24 chains
of 487 to 488 flip-flops), the four-state check and the corrector bench
(65,556 plan ends).

::

    equivalence: EQUIVALENT, exit 0
    equivalence: EQUIVALENT, exit 0
    check_floorplan: pass (build/layout/3_place.def)
    XCHECK PASS
    BENCH PASS
    CI exit 0 in 434 s
