025 Release 1.1
===============

The release run is ``make signoff`` with the sign-off command's release bars
(``--release``) in a clean checkout of the tag ``release-1.1`` (commit
5caf69d). The commits between e63cf87 and the tag change documents, records,
the sign-off record file and two report scripts (``make paths`` and the DRC
window map), so the layout was built again from the same design files, and
its final DEF is identical to that of run 024. The run ends in ``SIGNOFF
PASS`` with 29 checks passed. The record check compared every figure with
``signoff.csv``, written by run 024, and found all 21 within their bars. The
project's own checks (four-state check, floorplan check, scan shift through
all 24 chains and the target check) pass after it. The key lines are in the
release excerpt.

======================================= ============ ============ ============
figure                                  run 021      run 024      run 025
                                        (1.0)
======================================= ============ ============ ============
verdict                                 PASS,        PASS         PASS,
                                        release bars              release bars
setup slack, func and bist, SS (ps)     +0.6         +35.9        +35.9
hold slack, every mode, FF (ps)         +9.5         +9.8         +9.8
static drop, worst rail                 0.77%        0.77%        0.77%
power at the workload (mW)              62.33        62.29        62.29
placed cells                            57,049       52,989       52,989
port delay cells                        4,546        735          735
SLVT share                              10.84%       2.22%        2.22%
mutants caught (all, control)           28 and 17    28 and 17    28 and 17
line and branch coverage                98.4, 97.5%  98.4, 97.5%  98.4, 97.5%
======================================= ============ ============ ============

``make handoff`` in the same checkout, with the layout's 8 threads, built the
hand-off views from this layout without building it again, and passed its
checks of the abstract, the router's access to its pins, the written
constraints and the scan description.

CI (``.ci/run``) passed on a clean checkout of the same commit with a cleared
environment and an empty HOME in 434 s (run 026).

The open items are those of run 024: hold at +9.8 ps on the sample ports,
estimates that rest on typical-only SRAM views, no antenna rules, no device
extraction in LVS, and 109 compare points of the RTL check on random
simulation. The DRC draws on this layout are in the record of run 027.
