044 Release 2.0.1, whole sign-off with --record
================================================

Release 2.0.1 is the layout of run 043's last trial, built from ``rtl/`` (the
release 2.0 function, ID 0x4E520200, IDCODE 0x44E52001) and signed off in the
working tree at commit 4b8b7f6 with the record written::

    make signoff SIGNOFF="signoff run signoff/nickeline_rc.toml -j 8 --record"

It ends in ``SIGNOFF PASS`` with 28 checks (34 minutes on 8 threads), the two
goals of release 2.0.1 among them, and the own checks that ``make signoff``
runs after it pass: the four-state check, the floorplan check, the scan shift
through 24 chains, the target check, the spare cell check, the pin check and
the corrector bench. The 20 figures went to ``runs/signoff.csv``, where they
replace release 2.0's (run 038)::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 109 of 36015 compare points rest on 20000 random cycles
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       44 of 44 items passed
    PASS  power        5 of 5 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS nickeline_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_targets: setup slack func SS +29.2 ps, at least +18 ps
    check_targets: hold slack func FF +10.5 ps, at least +10 ps
    check_targets: 1539 hold class cells (hold buffers, port delay and port hold cells), at most 1800
    check_floorplan: starting utilization 50.63 % in the frozen outline, below the 53.0 % that sized it
    0 of 390 pins, keep-out layers and outlines differ

The project's own equivalence check (``make equiv``, in CI) was first left
undecided (exit 2) on the placed netlist against the RTL in one step. It now
proves the synthesized netlist against the RTL with the synthesis hints and the
placed netlist against the synthesized one (45 s), and it was seen to fail on a
copy of the placed netlist with one enable AND turned into an OR.

Power outside the macros
------------------------

``make power-record`` on this run and on run 038. The macros take 40.73 mW in
both, and the three classes hold their leakage:

================= ============ ============= =========
class             release 2.0  release 2.0.1 change
                  (run 038)    (run 044)
================= ============ ============= =========
sequential        11.731 mW    6.484 mW      -44.7%
clock network     5.815 mW     3.793 mW      -34.8%
combinational     4.125 mW     2.218 mW      -46.2%
all               21.672 mW    12.495 mW     -42.3%
total             62.40 mW     53.22 mW      -14.7%
================= ============ ============= =========

The aim was 19.5 mW or less, and the configuration's goal ``logic_power_mw``
holds it. The flip-flops behind a closed gate no longer clock their pins, and
the multiplexers that recirculated them are gone. By unit, each lane falls from
5.4 to 2.9 mW, ``u_accum`` from 1.39 to 1.06 mW, the SRAM wrappers from 1.83 to
1.03 mW, ``u_input`` from 0.91 to 0.49 mW and the setup repair buffers from 1.39
to 0.30 mW. The clock network holds 193 tree buffers (3.00 mW against 4.05 mW),
412 gate copies (0.79 mW) and the macro and root delay cells. Leakage is 1.63
mW against 1.65 mW, nearly all of it the macros'.

Cells by class
--------------

``scripts/cell_classes.py`` on the two final DEFs:

================ =========== ============= ========
class            release 2.0 release 2.0.1 change
================ =========== ============= ========
logic            46,680      34,538        -12,142
setup repair     2,973       2,297         -676
hold             3,269       1,539         -1,730
clock tree       561         605           +44
spare            675         675           0
revision         24          24            0
tap              5,363       5,363         0
fill             80,035      73,317        -6,718
without fill     54,182      39,678        -26.8%
================ =========== ============= ========

The logic class holds the 412 clock gate copies and the 46 enable ANDs.
Synthesis writes 35,565 cells against 46,882 (release 2.0's netlist), and the
placed cells count 39,667 against the goal of 48,750.

Hold cells by endpoint class
----------------------------

``make hold-record`` on this run's FF parasitics, against the release 2.0 count
of run 042 and the aim of 1,800 that it set:

====================== =========== ============= ==================================
class                  release 2.0 release 2.0.1 cause, and what moved it
====================== =========== ============= ==================================
scan shift             634         275           links to a later gate copy; the
                                                 chain order by clock arrival
ports                  1,352       657           input budgets and the pin-timed
                                                 scan, TAP and reset inputs; one
                                                 HB4xp67 a port in place of four
                                                 BUFx2
macro inputs           1,200       538           the SRAMs' 50 ps hold against
                                                 macro clocks 5.4 ps ahead of
                                                 their wrappers; HB1xp67 for BUFx2
crossings, scan modes  28          7             root delays of reg_clk and tck
functional             55          62            skew between gate copies
all                    3,269       1,539         aim 1,800
====================== =========== ============= ==================================

Of the cells, 1,373 come from the clock tree stage, 11 from the global routes
and 155 from the trim stage's top-up on the routed extraction. The port delay
cells number 255 (878 in release 2.0). The macro inputs keep their cells,
because no tap below the trunk clocks the macros early enough (run 043).

Timing, clocks and tester rules
-------------------------------

=============================== ============== ============== ===============================
figure                          release 2.0    release 2.0.1  note
                                (run 038)      (run 044)
=============================== ============== ============== ===============================
setup, func and bist, SS        +30.9 ps       +29.2 ps       a lane's coefficient path, as
                                                              in release 2.0
setup, shift and capture, SS    +344.6 ps      +330.3 ps
hold, every mode, FF            +10.3 ps       +10.5 ps       a scan link in the lanes
worst clock gate enable, SS     \-             +97.8 ps       clock tree stage's estimate
core clock skew                 27.5 ps        41.1 ps        limit 80 ps
clock slew at registers         48.8 ps        56.2 ps        limit 60 ps
SLVT share                      2.27%          2.78%
static drop, worst rail         0.77%          0.74%          estimate, typical SRAM views
wire length                     298,998 um     274,835 um
timed endpoints                 98,639         99,078
=============================== ============== ============== ===============================

The enable paths are a class of their own in the placement and clock tree
stages' reports (``enable_paths.txt``): the worst has +207.2 ps with ideal
clocks at placement and +97.8 ps at the clock tree stage, where the 60 ps that
synthesis allowed for the lead is spent, and no enable path is among the worst
200 of the routed sign-off. The skew rose from 27.5 to 41.1 ps: 8,316 gated
registers stand behind four buffers and a gate, 690 behind five buffers and a
gate, and the split copies (25) drive half as many registers as the rest.

Mean arrivals with sign-off's parasitics (``make clock-arrivals``) and the
tester rules (``make tester-hold``), against the release 1.3 tables of the
integration notes:

============================= =========== ============= ======== ================
figure                        release 1.3 release 2.0.1 change   within 5 ps
============================= =========== ============= ======== ================
``clk`` mean, SS              202.2 ps    205.9 ps      +3.7 ps  yes
``clk`` mean, FF              131.3 ps    133.4 ps      +2.1 ps  yes
``reg_clk`` mean, SS          219.4 ps    218.5 ps      -0.9 ps  yes
``reg_clk`` mean, FF          121.5 ps    116.2 ps      -5.3 ps  no, published
``tck`` mean, SS              200.3 ps    198.6 ps      -1.7 ps  yes
``tck`` mean, FF              121.6 ps    126.2 ps      +4.6 ps  yes
tester rule, sample group     231.9 ps    234.2 ps      +2.3 ps  yes
tester rule, encoder group    225.8 ps    236.1 ps      +10.3 ps no, published
tester rule, register group   242.8 ps    245.0 ps      +2.2 ps  yes
============================= =========== ============= ======== ================

Two figures move more than 5 ps, and the integration notes publish them. The
encoder group's rule follows the latest clock among its 66 registers, 228.1
ps with the late derate, and the group's arrivals now spread over 11.2 ps at
SS (198.2 to 209.4 ps), so the rule comes 10.3 ps later. The ``reg_clk`` mean
at FF comes 5.3 ps early. The
root delay search aims at the SS mean alone and stops within 2.5 ps of its
target, which the SS mean meets (run 043 moved that target by 2.4 ps, and the
search stopped 1.7 ps short of it).

What failed or went unchecked
-----------------------------

* The first build of this configuration failed the clock slew check at TT
  (60.9 ps on 9 pins of one gate copy, against 60 ps), and the clock tree stage
  now splits such copies. Its record rows were not kept.
* The ``reg_clk`` mean at FF and the encoder group's tester rule move more
  than 5 ps from release 1.3 (published, not mended).
* The skew rose to 41.1 ps against release 2.0's 27.5 ps.
* The macro clocks come only 5.4 ps ahead of their wrappers at FF, against the
  50 ps that the settings aim at, and 538 hold cells stand on macro inputs.
* 109 of 36,015 RTL compare points rest on random simulation. The five
  mutants that survive are those of release 2.0.
* The DRC draws of this layout are recorded in run 045: 187 of 378 windows checked, 69 unchecked windows hold cells.
