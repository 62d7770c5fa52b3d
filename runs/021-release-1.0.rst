021 Release 1.0
===============

The release run is ``make signoff`` with the sign-off command's release bars
(``--release``) in a clean checkout of the tag ``release-1.0`` (commit
29a62c3). The commits between 2d24162 and the tag change documents, records,
the DRC window map and the export of ``FLOW_HOME`` in the Makefile, so the
layout was built again from the same design files, and its final DEF is
identical to that of run 020. The run ends in ``SIGNOFF PASS`` with 29 checks
passed. The record check compared every figure with ``signoff.csv``, written
by run 020, and found all 21 within their bars. The project's own checks
(four-state check, floorplan check, scan shift through all 24 chains and the
target check) pass after it. The key lines are in the release excerpt.

======================================= ============ ============
figure                                  run 020      run 021
======================================= ============ ============
verdict                                 PASS         PASS, release
                                                     bars
setup slack, func and bist, SS (ps)     +0.6         +0.6
hold slack, every mode, FF (ps)         +9.5         +9.5
static drop, worst rail                 0.77%        0.77%
power at the workload (mW)              62.33        62.33
placed cells                            57,049       57,049
mutants caught (all, control)           28 and 17    28 and 17
line and branch coverage                98.4, 97.5%  98.4, 97.5%
======================================= ============ ============

``make handoff`` in the same checkout built the hand-off views and passed
its checks of the abstract, the written constraints and the scan
description. A first call with 4 threads began to build the layout again,
since the stages count the thread count among their inputs. It was stopped,
and the call with the layout's 8 threads rebuilt it to the same final DEF
before writing the views. The worst paths, the hold cells by class, the agreement of the
written constraints and the DRC windows that seven draws covered are in the
record of run 020, whose layout this is.

The same open items stand as for run 020: thin margins on the sample ports
(0.6 ps of setup, 9.5 ps of hold), estimates that rest on typical-only SRAM
views, no antenna rules, no device extraction in LVS, 181 of 378 DRC windows
unchecked, and 108 compare points of the RTL check on random simulation.
