057 Release run on the tag release-2.0.2
========================================

The release run built and signed off both grades in a clean clone at the tag
``release-2.0.2`` (commit 80b2ee6), with ``build/`` and ``build_1250/`` linked
to empty cache folders: ``make signoff SIGNOFF_FLAGS=--release``, then ``make
handoff``. It took 77 minutes, CI (run 058) running beside it for the first
eleven. The lines of the run are in ``runs/release-2.0.2-excerpt.txt``.

======================================= ======================= =======================
result                                  1.1 GHz                 1.25 GHz
======================================= ======================= =======================
sign-off under the release bars         SIGNOFF PASS, 29        SIGNOFF PASS, 29
record against runs/signoff.csv         22 of 22 (run 044)      22 of 22 (run 050)
bench, gate-level runs                  17 of 17, 24 of 24      17 of 17, 24 of 24
coverage, mutants                       pass, pass              pass, pass
final DEF                               06ade8f2, as run 044    70c5dffd, as run 050
own checks                              pass                    pass
``make handoff``                        pass                    pass
hand-off views against release          21 files, none differs  21 files, none differs
2.0.1-1250's
======================================= ======================= =======================

The own checks are the four-state check, the floorplan check, the scan shift
through the 24 chains, the target check, the spare check, the pin check (432
rows) and the corrector bench. ``make handoff`` passed its own checks of the
abstract, the router's pin access, the pin table, the written constraints and
the scan description.

``make handoff-compare`` compared each grade's views with those of the release
run of release 2.0.1-1250 (run 052), file by file. Every view has the same
content. The GDS differs only in the modification and access dates of its
library and structure headers (228 headers at 1.1 GHz, 237 at 1.25 GHz), which
the merge writes at each build, and ``release.txt`` now names the release
above the unchanged layout revision::

    nickeline_rc release 2.0.2
    layout revision 2.0.1-1250
    speed grade: 1.25 GHz
    function revision marks: ID 0x4E520200, IDCODE 0x44E52001 (release 2.0 function)
    source commit: 80b2ee66f355c61d0f2bebe25d5994a78fb6f161

The reports under ``handoff/reports/`` and the tools' work folders were not
compared. ``signoff lock`` passed in the run's lock check, with the RTL and
both limits files unchanged.
