061 Sign-off of the ECO layouts of both grades, in the working tree
===================================================================

``make eco-signoff`` on the ECO layouts of run 060, the 1.1 GHz grade with the
standard bars and the 1.25 GHz grade with ``SIGNOFF_FLAGS=--release``, at
commits fc5f8a7 to e1a06cc of the working tree. The patched copy of the
1.1 GHz grade was written again while its run was in its later checks, when
the bench patch gained the one-block option of the wrap run (run 059), so
these runs are trials and the release run (run 062) is the one of record.

=================================== ======================= =========================
result                              1.1 GHz                 1.25 GHz, ``--release``
=================================== ======================= =========================
verdict                             SIGNOFF PASS, 30        FAIL on one goal, 29 pass
frozen (base_layers, clock_tree,    11 of 11, 0 changes     11 of 11, 0 changes
pins, pin_order, outline, ports,
M8, M9, V7 to V9)
cells added, removed, resized,      0, 0, 0, 0              0, 0, 0, 0
moved
nets rerouted                       10                      10 (goal 9, see below)
record against the base rows        22 of 22                22 of 22
setup at SS, func and bist          +29.2 ps (base +29.2)   +41.5 ps (base +41.5)
hold at FF, every mode              +10.5 ps (base +10.5)   +10.4 ps (base +10.4)
power, outside the macros           53.22, 12.49 mW         60.05, 14.65 mW
                                    (base the same)         (base the same)
static drop                         0.74% (estimate)        0.84% (estimate)
core clock skew                     41.1 ps                 38.6 ps
wire length                         274,909 um (+74)        284,806 um (+111)
bench, gate-level runs              17 of 17, 24 of 24      17 of 17, 24 of 24
coverage, lines and branches        98.4%, 97.6%            98.4%, 97.6%
mutants, all and control            28 of 30, 17 of 20      28 of 30, 17 of 20
DRC, LVS                            0 in 76 windows, pass   0 in 76 windows, pass
=================================== ======================= =========================

The rerouted-net goal of the 1.25 GHz configuration was set at 9, the nets
that carry a wire after the change, and sign-off counts 10::

    FAIL  goals        11 of 12 items passed, 0 s
            fail nets_rerouted: 10 (at most 9)

Sign-off counts a net whose wiring differs from the start, and in that grade
the old data-pin net lost its wire when its last load moved. In both grades
the figure is the twelve changed nets less the two unread revision nets,
which carry no wire before or after, and both goals are now 10. The run
passed every other check under the release bars, and no other figure moved.
The synthesized netlist of the patched RTL has 74 more cells than the base's
at 1.1 GHz (35,628) and 47 more at 1.25 GHz; only the count bit's cone was
taken from it.

The record check compares each ECO layout with its base, because the ECO
configurations' rows in ``runs/signoff.csv`` are copies of the base's rows of
runs 044 and 050 (``make eco-record-rows``). Cells by class, with a used
spare classed as logic (design review DR-40), and power by class and unit
(``make power-record`` with the base as reference)::

    class                 base         eco                 1.1 GHz
    logic                34538       34540
    spare                  675         673
    (setup repair, hold, clock tree, revision, tap and fill unchanged)

    total power (mW)         base        eco     change    1.1 GHz
    sequential              6.484      6.484     -0.000
    clock network           3.793      3.793     -0.000
    combinational           2.218      2.218     +0.000
    used spares             0.000      0.000     +0.000

The 1.25 GHz grade gives the same changes (logic +2, spare -2, every power
class within 0.001 mW). The spare check with the mapping table passes on both
ECO layouts (``check_spares: pass``, 12 of 12 revision pairs side by side).
It was seen to fail on a scratch copy of the 1.1 GHz base DEF in which a spare
buffer drives a new net and is left out of the table::

    check_spares: FAIL spare input spare_grid_00_buf/A is on net9099, not spare_grid_00_low, and the spare is not in the mapping table
    check_spares: FAIL spare output spare_grid_00_buf/Y drives spare_grid_00_inv_0/A g_lane\[0\].u_lane._09600_/A1, and the spare is not in the mapping table

and on a table that lists a spare which the DEF does not connect (``spare
spare_grid_00_nor2 is mapped to eco_nor_1 on mapping table line 4, but is not
connected in the layout``). ``scripts/compare_masks.py`` was seen to pass on a
GDS against a copy of itself with the header dates changed, and to fail on a
scratch GDS with one cell moved by 54 nm (``FAIL 1 cell placements only in
eco: INVx1_ASAP7_75t_R r0 *1 33.804,134.46``) and on one with an M9 shape
changed.

Own checks, 1.1 GHz: ``make eco-equiv`` proved the patched synthesized netlist
against the patched RTL and the ECO netlist against it (both EQUIVALENT),
and the four-state check, the floorplan check (24 chains of 487 and 488),
the scan shift, the target check (setup +29.2 ps against +18.2, hold +10.5 ps
against +10, SLVT 2.78%, skew 41.1 ps, 1,539 hold class cells against 1,800),
the spare check, the corrector bench and the wrap run (38,012,123 cycles, 286
s) passed. At 1.25 GHz the equivalence passed, and the remaining own checks
were stopped for the release run.

DRC windows. The deck runs on 76 of the die's 378 windows in a draw. At 1.1
GHz the changed nets lie in 7 windows; the draw of the sign-off checked 5 and
a second draw (``--only drc --seed 2``) the other two, all clean::

    changes eco: build/layout/6_final.def -> build/eco/layout/6_final.def
      nets rerouted 10: 2 new, 0 gone, 8 with other wiring (8 of them on other pins too)
      windows that hold a rerouted wire: 7
      checked by the draws: 7 of 7

At 1.25 GHz the sign-off's draw checked 4 of the 7. ``make eco-drc-windows``,
which ``make eco-signoff`` now runs, draws seeds 2 to 5 until every such
window is checked and fails otherwise.

Masks, 1.1 GHz (``make eco-handoff``, ``scripts/compare_masks.py`` against the
base GDS)::

    compare_masks: masks to change: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0),
      M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0),
      V5 drawing (55/0), M6 drawing (60/0)
    compare_masks: pass

Every device layer, V0, V6, M7, V7 and above, the pins and labels are
identical, and the 118,358 placed cells with them. M1 changes where the new
vias to the cells' pins land. The clock arrivals at the port registers and the
tester rules, measured on the ECO databases with these runs' parasitics,
equal those of runs 044 and 050 (``clk`` 205.9 and 133.4 ps, encoder rule
236.1 ps at 1.1 GHz; 208.8 and 136.5 ps, 226.2 ps at 1.25 GHz).
