053 CI on the tag release-2.0.1-1250
====================================

``.ci/run`` ran in a clean clone at the tag ``release-2.0.1-1250`` with a
cleared environment (``env -i``, PATH alone) and an empty HOME, twice. It
exits 0 in 758 s beside the release run (run 052), which was building and
signing off the 1.25 GHz grade on the same machine, and in 770 s alone on the
machine afterwards. That is some three minutes over the 10 minutes aimed at:
in the second run the 1.1 GHz part took about nine minutes (434 s on the tag
release-2.0.1, run 047) and the 1.25 GHz part four.

``make ci`` ran, on the 1.1 GHz grade, the lock, design and bench checks
(17 of 17), mutants and coverage, synthesis and the flow through placement,
the early sign-off on the placed DEF, the equivalence of the placed netlist
with the RTL in two steps, the floorplan check, the four-state check and the
corrector bench. ``make ci-grade GRADE=1250`` then ran the bench at the
grade's clock, where four runs fail and stand open on the pending list
(``SIGNOFF PARTIAL``, open: bench), synthesis at 800 ps and the flow through
placement, the early sign-off, the two-step equivalence and the floorplan
check::

    OPEN  bench        13 of 17 items passed, 30 s
    SIGNOFF PARTIAL nickeline_rc_1250 (not signed off): 2 passed; open: bench; not run: ...
    equivalence: EQUIVALENT, exit 0
    equivalence: EQUIVALENT, exit 0
    check_floorplan: pass (build_1250/layout/3_place.def)
    CI exit 0 in 758 s (770 s in the second run)
