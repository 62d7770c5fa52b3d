031 Release 1.2
===============

The release run is ``make signoff`` with the sign-off command's release bars
on both configurations, in a clean checkout of the tag ``release-1.2``
(commit 143524a, design files as fbb184c)::

    make signoff NRC_THREADS=8 SIGNOFF="signoff run signoff/nickeline_rc.toml -j 8 --release" \
        ECO_SIGNOFF="signoff run signoff/nickeline_rc_eco.toml -j 8 --release"

Both final DEF files are identical to run 029's (release 1.1 619f08ec59e93bbc,
ECO 576323746585104b, the first 16 hex digits of their SHA-256).

::

    SIGNOFF PASS nickeline_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nickeline_rc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record checks find every figure of both configurations within their
rows of ``signoff.csv`` (run 024 for release 1.1, run 029 for the ECO). The
own checks pass on both layouts (four-state check, floorplan check, scan
shift through 24 chains, targets). The last step, the held-request run, fails
as listed in ``signoff/pending``::

    BENCH FAIL
    ERROR: build/eco/src/tb/nrc_tb_pkg.sv:148: reset 0 reg_clk edges into a write: reg_ack rose 9
    edges after reg_rst_n ended, with reg_req held since before the reset
    make: *** [Makefile:582: signoff] Error 2

So release 1.2 is signed off by the sign-off command at its release bars,
with one project test failing on the register front end that it shares with
release 1.1 (design review W-8). ``make eco-handoff`` was run in the working
tree on the same ECO database (DEF identical), not in this checkout. All its
checks passed: the abstract, the router's pin access to 382 of 382 pins, the
written constraints of eight modes and corners, and the scan description.
