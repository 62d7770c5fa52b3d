071 Release 2.3 layouts and their sign-off trials
=================================================

Both grades were laid out from the release 2.3 sources (the restart mend of
run 070 and the marks 0x4E520203 and 0x74E52001) with the flow of release
2.2, then signed off with ``--record`` and the own checks
(``make grade-signoff GRADE=... SIGNOFF_FLAGS=--record``). Both grades passed
the sign-off command on every trial. The own checks took two flow changes,
and the 1.25 GHz hold class aim stays missed. The figures below are those of
the last trial of each grade, which the release run repeats (run 072).

First layouts
-------------

``SIGNOFF PASS`` at both grades, and two own checks failed::

    check_spares: FAIL group unit_tap lies 37.82 um from the nearest cell of u_tap
    check_targets: FAIL hold slack +10.0 ps in func at FF is under +10 ps
    check_targets: FAIL 2063 hold class cells are over the aim of 1800

and at 1.25 GHz ``unit_tap lies 40.61 um``. The spare stage places each unit's
group where a trial global placement puts the unit. On the new netlist that
trial put the bulk of the TAP at y 100 to 121 um, while the placement stage's
own global placement, with the spare groups fixed, put it at y 140 to 200 um
in both grades. The final placements of release 2.2 already differed from
their trials, at 1.25 GHz the other way round, and its check passed on the
few TAP cells that lay near the group. A small unit that its nets hold
loosely can settle in either place. The placement stage now moves a unit group that
has no cell of its unit within 10 um after global placement to the free row
stretch nearest the densest part of the unit, before the chains are stitched,
and writes the spare list that the later stages and the spare check read
(commit 5335dae). The TAP's group moved in both grades::

    unit_tap        from ( 100.22,  117.99) to (  96.17,  158.76), nearest unit cell 37.95 um before
    unit_tap        from ( 100.22,  117.45) to (  80.46,  170.10), nearest unit cell 40.57 um before

The spare check then passes, with the nearest TAP cell 0.27 and 5.64 um from
the group.

Hold at 1.1 GHz
---------------

The second 1.1 GHz layout met its hold class aim (1,589 cells) but sign-off
read +9.9 ps of hold at FF on an SRAM input, under the grade's +10 ps aim::

    Startpoint: u_ctu_ram_1.write_data[16]$_DFF_P_
    Endpoint: u_ctu_ram_1.u_ram (rising edge-triggered flip-flop clocked by clk)
                                            0.0099   slack (MET)

The flow read 12.6 ps or more there, so the trim stage's floor for SRAM inputs
(10 ps and a guard of 2 ps) left it alone. The 1.25 GHz grade already gives its
SRAM inputs a guard of 5 ps for the same reason (run 050), and the 1.1 GHz
grade now does too (commit 4eafae5). Only the trim stage's result changes:
sign-off then reads +10.4 ps, with 1,606 hold class cells, and every own check
of the grade passes.

Hold class at 1.25 GHz
----------------------

The first 1.25 GHz layout held 1,008 hold class cells, and the second, after
the unit groups moved, 2,056 against the aim of 1,900. The hold record of the
second gives the classes:

====================== ===== ==========
class                  cells endpoints
====================== ===== ==========
scan shift             272   266
ports                  880   314
macro inputs           827   773
crossings, scan modes  9     8
functional             68    68
====================== ===== ==========

The macro inputs take about one cell a path because the macros' clocks reach them
at about their wrapper registers' arrival at FF (skew with CRPR -6.0 ps on
average, +12.4 ps on the plan map alone), so the macros' 50 ps hold time is
met by cells. The clock tree stage picks each macro's tap to clock it 50 ps
ahead of its wrappers, and no tap of the shallow tree is early enough, so the
lead follows the placement. The miss stands in ``signoff/pending``
(``check_targets_1250``). No change to the macro clock taps was tried.

Results
-------

=============================== ============= ============= ============= =============
figure                          1.1 GHz, 2.2  1.1 GHz, 2.3  1.25 GHz, 2.2 1.25 GHz, 2.3
=============================== ============= ============= ============= =============
sign-off                        PASS, 28      PASS, 28      PASS, 28      PASS, 28
setup at SS (ps)                +26.9         +48.7         +36.4         +57.2
hold at FF (ps)                 +11.0         +10.4         +10.9         +10.7
core clock skew (ps)            37.4          40.6          37.0          36.2
synthesized cells               36,638        36,178        38,068        37,604
placed cells                    40,852        40,216        42,206        41,849
SLVT share                      3.04%         5.07%         1.27%         1.05%
power (mW)                      53.18         53.56         59.78         60.27
power outside the macros (mW)   12.45         12.83         14.37         14.87
static drop, VDD                0.75%         0.75%         0.85%         0.84%
wire length (um)                280,264       277,541       286,357       278,702
hold class cells (aim)          1,826 (1,800) 1,606 (1,800) 1,759 (1,900) 2,056 (1,900)
own checks                      target fails  pass          pass          target fails
=============================== ============= ============= ============= =============

The release 2.2 columns are those of run 066. The gap stays 42,024 cycles,
the BIST 20,484 cycles and the throughput 8.807 and 10.069 Gsample/s. The
bench, the 24 gate-level runs, coverage (1,375 of 1,397 lines, 609 of 623
branches), the mutants (28 of 30 and 16 of 20), the four-state, floorplan,
scan shift, spare and pin checks (0 of 390 pins differ), the corrector bench,
``make drain`` and both wrap runs pass at both grades. The sixth mutant
survivor falls on the restart mend's flag and is equivalent (*Verification*,
Surviving mutants). Each sign-off's DRC deck ran on 76 of the 378 windows.

The layout picture of the 1.1 GHz grade is ``doc/layout.png`` and that of the
1.25 GHz grade ``runs/071-layout-1250.png``.
