062 Release run on the tag release-2.1
======================================

The release run built both base layouts, both ECO layouts, both sign-offs
under the release bars with the own checks, the corrector bench and the wrap
run of each grade, and both hand-offs, in a clean clone at the tag
``release-2.1`` (commit cfe3b37) with ``build/`` and ``build_1250/`` linked to
empty cache folders. The two grades ran side by side, ``make eco-signoff
GRADE=1100 SIGNOFF_FLAGS=--release`` and the same with ``GRADE=1250``, which
is what ``make signoff SIGNOFF_FLAGS=--release`` runs one grade after the
other, and then ``make eco-handoff`` for each grade, which is ``make
handoff``. The lines of the run are in ``runs/release-2.1-excerpt.txt``.

A first release run at commit 39a3d65 ended in the 1.25 GHz grade's own DRC
window check. Both sign-offs passed, and every window that holds a changed net
was checked at 1.1 GHz, but at 1.25 GHz window (6,3) was in none of the draws
of seeds 1 to 5::

    checked by the draws: 6 of 7
    windows with changes are left unchecked after the draws 2 3 4 5
    make[1]: *** [Makefile:413: eco-drc-windows] Error 1

A draw is fixed by its seed, and its window clips are written about a minute
before its deck runs. The clips of seed 6 hold (6,3), so each grade now names
the draws that hold its windows with changes (seed 2 at 1.1 GHz, seeds 2, 3
and 6 at 1.25 GHz), and the tag was moved to cfe3b37, which changes that
target alone.

=========================================== ======================= =========================
result                                      1.1 GHz                 1.25 GHz
=========================================== ======================= =========================
base final DEF (sha256)                     06ade8f2, as run 044    70c5dffd, as run 050
ECO final DEF (sha256)                      6c0d3acb, as run 060    d7bec0c2, as run 060
sign-off under the release bars             SIGNOFF PASS, 30        SIGNOFF PASS, 30
frozen                                      11 of 11, 0 changes     11 of 11, 0 changes
cells added, removed, resized, moved        0, 0, 0, 0              0, 0, 0, 0
nets rerouted                               10                      10
record against the base rows                22 of 22                22 of 22
setup at SS, hold at FF                     +29.2 ps, +10.5 ps      +41.5 ps, +10.4 ps
bench, gate-level runs                      17 of 17, 24 of 24      17 of 17, 24 of 24
coverage, mutants                           pass, pass              pass, pass
equivalence with the patched RTL (two       EQUIVALENT, EQUIVALENT  EQUIVALENT, EQUIVALENT
steps)
DRC windows that hold a changed net         7 of 7 checked          7 of 7 checked
four-state, floorplan, scan shift, target   pass                    pass
and spare checks
corrector bench, wrap run                   pass; 38,012,123        pass; 38,012,377
                                            cycles, 213 s           cycles, 212 s
``make eco-handoff``                        pass                    pass
masks that change                           M1 to M6, V1 to V5      M1 to M6, V1 to V5
sign-off with own checks, and hand-off      52 min, 3 min           67 min, 2 min
=========================================== ======================= =========================

Each hand-off's checks passed: the abstract (0 faults), the router's pin access
to it (0 faults), the pins against the release 1.3 table (0 of 390 differ), the
written constraints (slacks agree within 0.05 ps) and the scan description
(11,710 flip-flops in 24 chains, 0 faults, held to the base's chain report).
Each BIST SVF checks the IDCODE 0x54E52001, and each ``release.txt`` names the
release, the layout revision, the marks and the masks::

    nickeline_rc release 2.1
    layout revision 2.1, metal-only on 2.0.1
    speed grade: 1.1 GHz
    function revision marks: ID 0x4E520201, IDCODE 0x54E52001 (release 2.1 function)
    source commit: cfe3b37e8b1d9fdf5e2da1ca880436aa0e9d5a7a
    masks that change against layout revision 2.0.1: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0),
      V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0),
      M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)

The base layouts of release 2.0.2 were rebuilt with their released DEFs, and
the ECO layouts came out identical to those of the working tree (runs 060 and
061), so the stage repeats exactly. ``signoff/pending`` holds the one-block
wrap run, which the release run does not run (``make wrap-one-block``, run
059). CI on the same commit is run 063.
