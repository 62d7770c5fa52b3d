052 Release run of both grades
==============================

The release run built both grades from a clean clone of the tag
``release-2.0.1-1250`` (commit 9ee2f2a), with ``build/`` and ``build_1250/``
linked to empty folders::

    NRC_THREADS=8 make signoff SIGNOFF_FLAGS=--release
    NRC_THREADS=8 make handoff

``make signoff`` runs the 1.1 GHz grade and then the 1.25 GHz grade, each
from synthesis to GDS, sign-off with the release bars and the own checks.

=================================== ============================ ============================
item                                1.1 GHz                      1.25 GHz
=================================== ============================ ============================
sign-off, release bars              ``SIGNOFF PASS``, 29 passed  ``SIGNOFF FAIL``, 25 passed;
                                                                 bench, coverage, mutants and
                                                                 gatesim failed
record check                        22 of 22 against run 044     22 of 22 against run 050
goals                               7 of 7                       7 of 7
final DEF (sha256)                  06ade8f2..., as run 044      70c5dffd..., as run 050
own checks                          pass                         pass (run on their own)
``make handoff``                    pass                         pass
``release.txt``                     layout revision 2.0.1,       layout revision 2.0.1-1250,
                                    speed grade 1.1 GHz          speed grade 1.25 GHz
=================================== ============================ ============================

::

    SIGNOFF PASS nickeline_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nickeline_rc_1250 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, faults

The release bars let nothing stay open, so the 1.25 GHz grade's pending items,
the four bench runs that fail at 0.795 ns on the bench's STATUS read race and
what rests on them (runs 049 and 050), fail it here. Every other check passes,
the record among them. The make target stops at that failure, before the
grade's own checks, so those were run on the same checkout and build with
the commands of the target: the four-state check, the floorplan check, the
scan shift simulation (24 chains, 2,520 shift cycles), the target check, the
spare cell check, the pin check (0 of 390 differ) and the corrector bench all
pass.

``make handoff`` built each grade's views into its own folder and passed the
checks of both: the abstract, the router's access to its pins, the pins
against the release 1.3 table, the constraints of every mode and corner
(0 faults), and the scan description (11,710 flip-flops in 24 chains). Both
grades' ``release.txt`` name the source commit 9ee2f2a and the revision marks
0x4E520200 and 0x44E52001.
