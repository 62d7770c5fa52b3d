046 Release 2.0.1 release run
=============================

``make signoff`` with the release bars and ``make handoff`` ran in a clean
clone at the tag ``release-2.0.1`` (commit 65caed0), with ``build/`` empty::

    make signoff NRC_THREADS=8 SIGNOFF="signoff run signoff/nickeline_rc.toml -j 8 --release"
    make handoff NRC_THREADS=8

Both exit 0. The final DEF is identical to run 044's (sha256 06ade8f2...).

::

    PASS  goals        7 of 7 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS nickeline_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS
    check_floorplan: pass (build/layout/6_final.def)
    check_targets: pass
    0 of 390 pins, keep-out layers and outlines differ
    BENCH PASS
    nickeline_rc layout revision 2.0.1
    function revision marks: ID 0x4E520200, IDCODE 0x44E52001 (release 2.0 function)
    source commit: 65caed0ac999df9a2aaf2ec1f8b381f8bc088708
    make handoff exit 0

The record check compares every recorded figure with run 044 and passes 22 of
22. The scan shift through the 24 chains, the spare cell check and the
corrector bench pass in the same run, and ``make handoff`` builds the views,
the abstract check, the router's pin access, the pin check, the timing of the
written constraints and the scan description from that database. The figures
of the targets table are those of run 044. CI on the same commit is run 047.
