034 Release 1.3, whole sign-off with --record
=============================================

``make eco13-signoff`` with ``--record`` ran in the working tree on the
release 1.3 layout of run 033 (final DEF unchanged), with the bench patch of
commit 5c8ea0a::

    make eco13-signoff R13_SIGNOFF="signoff run signoff/nickeline_rc_release_1_3.toml -j 8 --record"

It ends in ``SIGNOFF PASS`` with 29 checks, and the own checks pass after it:
the four-state check, the floorplan check, the scan shift through 24 chains
(latency 486 each), the target check (SLVT 2.21%, skew 38.2 ps) and the
corrector bench (65,556 plan ends, the count wraps). The 19 figures went to
``runs/signoff.csv`` for the record check of the release run.

::

    PASS  frozen       12 of 12 items passed
            note: placement: frozen.except allows 10 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 267 of 35975 compare points rest on 20000 random cycles
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      14 of 14 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS nickeline_rc_release_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures equal those of run 033 (setup +36.0 ps, hold +10.0 ps at FF,
62.37 mW, 0.77% drop, 12 cells added, 10 removed, 62 nets rerouted). Mutants
are caught 29 of 30 and 19 of 20 in control logic, coverage is 98.4% of lines
and 97.6% of branches, and the two survivors are those of the verification
notes, section Release 1.3.

First attempt
-------------

The first ``--record`` run at commit 9e235ef passed every check but
``gatesim``, 23 of 24::

    FAIL  gatesim      23 of 24 items passed
            fail final/test=resets: fails from seed2
    ERROR no answer after edge 118699 to the request for frame 1 CTU 0 accepted at edge 118694

A waveform of the same run showed the final netlist answering one edge after
the bench expected. The encoder driver had raised ``qp_req_valid`` in the
time step of a ``clk`` edge, right after a register read that ended on a
``reg_clk`` edge, so the port register could take the request at that edge or
the next: the RTL and the synthesized netlist took it at that edge, the final
netlist at the next. It is a race of the bench, not of the design. The
stream driver already waited for the skew in that case, and the encoder's
request and report tasks now do the same (commit 5c8ea0a). A first fix that
realigned every start not at a skew after an edge moved the phases of dr8,
which then failed ("release writes met the report pipeline in phases 1011
only"), and was replaced by the narrower one. The resets run then passed on
the final netlist from random starts 1 and 2 before this run.

Compare points
--------------

267 of 35,975 compare points of the RTL check rest on random simulation,
against 107 in run 029: the release 1.3 netlist was synthesized again and
restructured, among them the lanes' SATD terms (run 033). ``equiv`` against
that netlist is a full proof.
