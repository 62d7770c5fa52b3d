040 Release 2.0, release run on the tag
=======================================

The release run is ``make signoff`` with the release bars in a clean clone of
the repository at the tag ``release-2.0`` (commit 42edfd2), with ``build/``
linked to an empty folder, followed by ``make handoff`` in the same
checkout::

    make signoff NRC_THREADS=8 SIGNOFF="signoff run signoff/nickeline_rc.toml -j 8 --release"
    make handoff NRC_THREADS=8

Both exit 0. Sign-off ends in ``SIGNOFF PASS`` with 29 checks, the record
check among them (21 of 21 figures within 2% of run 038's), and the own checks
pass after it: four-state check, floorplan check, scan shift through 24
chains, target check (SLVT 2.27%, skew 27.5 ps), spare cell check, pin check
and corrector bench. The final DEF is identical to run 038's (SHA-256
a1eccf0e...). ``make handoff`` built every view and its checks pass: the
abstract (0 faults), the router's access to 382 of 382 pins, the written
constraints (slacks within 0.05 ps of the source constraints in every mode
and corner), the scan description (11,710 flip-flops in 24 chains) and the
pin table against release 1.3 (0 of 390 rows differ). The hand-off SVF checks
the IDCODE 0x44E52001.

The build took 40 minutes to the end of sign-off and 2 minutes for the
hand-off views, on 8 threads, with DRC draws and CI running beside it. The
key lines are in ``runs/release-2.0-excerpt.txt``. The integration, power and
verification notes (commit db8fe22) and the run records came after the tag
and change no file that the build reads.
