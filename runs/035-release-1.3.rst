035 Release 1.3
===============

The release run is ``make signoff`` with the sign-off command's release bars
in a clean checkout of the tag ``release-1.3`` (commit 3dd2c32), followed in
the same checkout by the sign-off of the release 1.2 configuration, also at
the release bars, and by the release 1.3 hand-off views::

    make signoff NRC_THREADS=8 SIGNOFF="signoff run signoff/nickeline_rc.toml -j 8 --release" \
        R13_SIGNOFF="signoff run signoff/nickeline_rc_release_1_3.toml -j 8 --release"
    make eco-signoff NRC_THREADS=8 ECO_SIGNOFF="signoff run signoff/nickeline_rc_eco.toml -j 8 --release"
    make eco13-handoff NRC_THREADS=8

The checkout built the release 1.1, 1.2 and 1.3 databases from its own files.
Their final DEF files are identical to those of runs 024, 029 and 034
(619f08ec59e93bbc, 576323746585104b and 20db166fec95dbca, the first 16 hex
digits of their SHA-256).

::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS nickeline_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nickeline_rc_release_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nickeline_rc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record checks find every figure within its row of ``signoff.csv`` (run
024 for release 1.1, run 034 for release 1.3, run 029 for release 1.2). The
own checks pass on the release 1.1 and 1.3 layouts (four-state check,
floorplan check, scan shift through 24 chains, targets) and on the release
1.2 layout, and the corrector bench passes. ``make signoff`` ends without
error. ``make eco13-handoff`` built every hand-off view from the release 1.3
database in the same checkout, with the release 1.3 SVF (IDCODE 0x34E52001),
and its checks passed: the abstract, the router's pin access to 382 of 382
pins, the written constraints of eight modes and corners, and the scan
description, each with 0 faults.

So release 1.3 is signed off by the sign-off command at its release bars,
with no failing project test. CI (``.ci/run``) passed on a clean checkout of
the same tag with a cleared environment and an empty HOME in 509 s (run
036). The DRC draws on this layout are in run 037.
