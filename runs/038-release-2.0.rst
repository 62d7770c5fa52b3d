038 Release 2.0, new layout with spare and revision cells, whole sign-off with --record
=======================================================================================

Release 2.0 was built from ``rtl/`` (the release 1.3 function with ID
0x4E520200 and IDCODE 0x44E52001 in revision cells) by ``make layout`` and
signed off in the working tree with the record written::

    make signoff SIGNOFF="signoff run signoff/nickeline_rc.toml -j 8 --record"

It ends in ``SIGNOFF PASS`` with 28 checks (34 minutes on 8 threads), and the
own checks that ``make signoff`` runs after it pass: the four-state check, the
floorplan check, the scan shift through 24 chains, the target check (SLVT
2.27%, skew 27.5 ps), the spare cell check, the pin check and the corrector
bench (65,556 plan ends). The 19 figures went to ``runs/signoff.csv``, where
they replace release 1.3's (run 034).

::

    PASS  crossings    16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 107 of 36015 compare points rest on 20000 random cycles
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS nickeline_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_spares: coverage of 53496 logic cells: farthest 20.02 um, 99.9th percentile 19.43 um, 1 beyond 20 um, 0 beyond 24 um
    check_spares: revision bits: 12 of 12 pairs side by side
    0 of 390 pins, keep-out layers and outlines differ (0 reference rows not found, 0 found rows not in the reference)

Against release 1.3
-------------------

The figures of run 034 stood in ``runs/signoff.csv`` for a first whole
sign-off of this design (two builds earlier, before the two fixes below), and
its record check passed all 21 items: no recorded figure of release 2.0 lies
more than the 2% tolerance from release 1.3's. The final figures:

=============================== ============== ============== ==============================
figure                          release 1.3    release 2.0    note
                                (run 034)      (run 038)
=============================== ============== ============== ==============================
setup, func and bist, SS        +36.0 ps       +30.9 ps       tolerance 18.2 ps (2% of 909)
setup, shift and capture, SS    +313.0 ps      +344.6 ps
hold, every mode, FF            +10.0 ps       +10.3 ps
power at the workload           62.37 mW       62.40 mW
static drop, worst rail         0.77%          0.77%          estimate, typical SRAM views
core clock skew                 38.2 ps        27.5 ps
SLVT share                      2.21%          2.27%
wire length                     305,054 um     298,998 um
synthesized cells               47,464         46,871         release 1.3: the patched copy
cell area                       8,339.5 um2    8,453.9 um2
timed endpoints                 98,510         98,639         45 spare flip-flops
=============================== ============== ============== ==============================

Setup is 5.1 ps lower. The worst path is a lane's coefficient path from
``column_pair`` to ``coefficient_high``, which the new placement draws a
little longer; it is inside the tolerance and no cause beyond the placement
was looked for. Hold and the bench figures do not move.

Cells by class
--------------

``scripts/cell_classes.py`` on the final DEF of run 035 (release 1.3) and of
this run. Logic holds the units' cells, port and scan-out buffers and lockup
latches; setup repair the rebuffer, remap and slew buffers of the flow; hold
the hold buffers and port delay cells; clock tree every cell that drives a
clock net, clock gates included.

============= ============ ============
class         release 1.3  release 2.0
============= ============ ============
logic         46,570       46,680
setup repair  2,973        2,973
hold          3,184        3,269
clock tree    577          561
spare         0            675
revision      0            24
tap           5,363        5,363
fill          79,874       80,035
without fill  53,304       54,182
============= ============ ============

The starting utilization of the synthesized netlist in the fixed core is
53.09% (floorplan report) and 53.30% with the spare cells (73.5 um2), against
53.04% for release 1.3's patched netlist. The clock tree stage reports 540
clock cells, 1,500 hold buffers and 855 port delay cells, against 576, 1,423
and 708 for the release 1.1 tree that release 1.3 kept.

Clock arrivals and tester rule
------------------------------

Each tree aims at the release 1.3 mean arrival at SS (settings
``clock_arrival_targets``). The clock tree stage ended at 210.0 ps for
``clk`` with no root delay, 221.9 ps for ``reg_clk`` with HB1xp67 and three
BUFx4 and 200.7 ps for ``tck`` with HB1xp67 and BUFx4, against targets of
209.1, 220.9 and 202.8 ps. ``make clock-arrivals`` and ``make tester-hold``
with this run's parasitics, against the integration notes' tables of run 024:

=============== ========== ========== ========== ========== ==========
mean arrival    SS 1.3     SS 2.0     FF 1.3     FF 2.0     largest
                                                            move
=============== ========== ========== ========== ========== ==========
``clk``         202.2      202.7      131.3      133.1      +1.8
``reg_clk``     219.4      217.1      121.5      116.6      -4.9
``tck``         200.3      196.0      121.6      122.8      -4.3
=============== ========== ========== ========== ========== ==========

=========== ============ ============ =======
tester rule release 1.3  release 2.0  move
=========== ============ ============ =======
sample      231.9 ps     232.9 ps     +1.0
encoder     225.8 ps     220.6 ps     -5.2
register    242.8 ps     242.0 ps     -0.8
=========== ============ ============ =======

Every mean arrival lies within 5 ps of release 1.3's. The encoder group's
tester rule moved 5.2 ps earlier, because its 66 port registers now sit at
195.2 ps (SS mean) against 197.5 ps and with a smaller spread. An earlier
rule asks less of the chip, which may keep holding those inputs until 225.8
ps, but the figure moved more than 5 ps and is published in the integration
notes. The group means of the sample and encoder registers at FF are 137.0
and 131.4 ps (134.3 and 130.5 ps in release 1.3).

Spare groups and mapping
------------------------

45 groups (41 of the 45 grid points, 4 unit groups) of 15 cells, 675 cells,
1.25% of the 54,182 cells without fill. ``grid_02`` beside the register front
end and ``unit_regs`` hold ``reg_clk`` flip-flops, ``unit_tap`` a ``tck``
one, and the other 42 ``clk`` ones. The farthest logic cell is 20.02 um from
a group centre. The unit groups lie 8.9, 1.6, 9.4 and 10.0 um from the
centroids of the register front end, the TAP, the corrector and the
sequencer. The group list is ``build/layout/reports/spares/spares.csv``.

``make spare-map`` maps the release 1.2 and 1.3 cones (``doc/data``) onto
the spare gates nearest their registers:

=========== =========== ========= ======= ========= =================
release     registers   spares    taken   missing   farthest taken
            changed     needed
=========== =========== ========= ======= ========= =================
1.3         4           22        24      0         19.6 um, 6 groups
1.2         87          967       449     541       243.6 um, 45 groups
=========== =========== ========= ======= ========= =================

Release 1.3 would have fitted in the spares within 20 um of its registers,
its two joined gates being wire changes alone. Release 1.2, with 53 new
registers and 322 gates, needs twice the spare cells of the whole block, so
a change of that size stays a full-layer ECO.

Fixes on the way
----------------

* The first sign-off build failed ``crossings``: the ``reg_clk`` part of
  chain 0 ended on ``u_regs.u_acknowledge_sync.meta``, which then fed the
  lockup latch. Stitching now keeps each clock domain's part of a chain off a
  synchronizer's first stage, as it did for the chain's end.
* ``make pin-check`` failed 186 pins on M6 and M7 that came out 1 nm deeper
  (0.070 against 0.069 um) when placed by centre and size. The floorplan now
  draws each pin's box from the table.
* A first sign-off build also failed every netlist reader, because each spare
  group's tie net had its tie cell's name. The nets are now ``spare_*_low``.

The pin check was seen to fail before this run on copies of the release 1.3
abstract with ``bits_count[0]`` moved by one track (0.048 um) and with
``tdo`` on M5 in place of M7, and the spare check on copies of a release 2.0
DEF with one spare cell moved by a site and with one revision tie removed.

Not checked here: the DRC draws beyond sign-off's own (run 039).
