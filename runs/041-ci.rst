041 CI on the tag release-2.0
=============================

``.ci/run`` ran in a clean clone at the tag ``release-2.0`` with a cleared
environment (``env -i``, PATH alone) and an empty HOME. It exits 0 in 581 s,
under the 10 minutes aimed at, with the release run and DRC draws running on
the same machine.

``make ci`` ran the lock, design and bench checks (17 of 17), mutants and
coverage, synthesis and the flow through placement, the early sign-off on the
placed DEF (lock, placement, exceptions, constrained and sdc pass), the
equivalence of the placed netlist with the RTL (``EQUIVALENT``, exit 0, with
``scan_en`` at 0), the floorplan check, the four-state check and the corrector
bench.
