Power and static drop
=====================

Nickeline-RC has one supply, VDD with its ground VSS, at 0.63 V at the slow
corner. The grid runs from the M1 and M2 rails up to M8 and M9 straps that
carry power alone, and the chip's bumps feed the M9 straps from above (see
*Floorplan and clocking*, Power grid and bumps). Sign-off computes the power of
the final netlist with extracted parasitics at the SS corner (0.63 V, 100 C),
as every target of the specification is stated, and then the static drop on
each rail at that power.

Workload
--------

The activity comes from the testbench's workload run (``+test=workload``) on
the final netlist, with every clock at its functional period. Power is counted
over the last first pass of the run, from the figure ``power_from_ns`` to the
figure ``power_to_ns``. In that window the sample stream runs at full lane
rate (``smp_valid`` never drops) while the corrector answers QP requests and
takes the bit reports of the previous frame, which is the condition that the
specification sets for the drop.

Macro power
-----------

The ASAP7 SRAM macros have one typical Liberty view, and it gives all three
sizes the same power: 1.345 pJ for each clock edge and 0.129 mW of leakage. The
macro clocks are not gated, so in the workload window every macro takes both
edges of every 909 ps cycle:

    2 x 1.345 pJ x 1.1 GHz + 0.129 mW = 3.09 mW

The read and write activity adds less than 0.01 mW to that. The specification
counts 3 mW for each 256x64 macro, 5 mW for each 256x128 macro and 6 mW for the
2048x39 plan map. Sign-off adds ``macro_mw`` of the macro's type to the Liberty
power of every instance, so ``macro_mw`` is the stated figure less the lowest
Liberty power of that type in ``power/instances.tsv``, rounded up to 0.01 mW.
The Liberty figures of the table are those of the sign-off of run 038.
Note that ``instances.tsv`` lists the Liberty power alone, and the total of an
instance is its ``total_w`` plus ``macro_mw``.

================ ========= ============== ============== ============ ===============
macro            instances stated (mW)    least Liberty  ``macro_mw`` least total
                                          power (mW)     (mW)         (mW)
================ ========= ============== ============== ============ ===============
fakeram_256x64   8         3.0            3.0904         none         3.0904
fakeram_256x128  2         5.0            3.0918         1.91         5.0018
fakeram7_2048x39 1         6.0            3.0927         2.91         6.0027
================ ========= ============== ============== ============ ===============

The Liberty power of a 256x64 macro is already above its 3 mW, so the
configuration has no ``macro_mw`` entry for it (sign-off refuses a value of
zero). The eleven macros then total 40.73 mW in run 038, against the 40 mW
that the specification counts. The Liberty power is set by the clock, so it
moves little between layouts (the final layouts of runs 024 and 038 agree
within 0.0001 mW a macro). A macro clock that is gated for part of the window would
lower its Liberty power, and the values must then be derived again from the
new ``instances.tsv``.

Drop limit
----------

The specification allows 3% of the supply on each rail at 1.25 times the
workload's power. The grid is resistive and its feed points are fixed, so the
static drop is proportional to the current, and the limit at the workload's own
power is

    3% / 1.25 = 2.4% of 0.63 V = 15.1 mV

which is the limit ``ir_drop_pct`` that sign-off applies at the SS corner. At
1.25 times the power the same grid drops 1.25 x 15.1 mV = 18.9 mV, which is 3%.

Bump feed points
----------------

The bumps stand on a 50 um array centred on the die, VDD where column + row is
even and VSS elsewhere. Each bump is modelled as one feed point at every
crossing of an M9 and an M8 strap of its own net under its 16 um pad. The
sign-off configuration cannot read the layout's own bump files, and an included
file must exist in every checkout, so the points are written into the
``[power.sources]`` table at the end of the configuration by a script, and the
result is committed::

    python3 scripts/bump_sources.py build/layout/6_final.def --write signoff/nickeline_rc.toml

The script reads the pitch and pad size from the flow settings, and the die and
the straps from the DEF. Its points equal those of the power stage's
``bumps_VDD.vsrc`` and ``bumps_VSS.vsrc``. It must be run again, and the table
committed, whenever the die size or the top straps change.

Results
-------

The figures below come from the sign-off power and drop checks on the final
layouts of release 2.3 (run 071, die 134.46 x 268.92 um, 3 x 6 bumps, 64 feed
points a rail), against those of release 2.2 (run 065). Release 2.1 changed a
few nets in the metal layers alone and kept the layouts of release 2.0.1 with
their figures (runs 044 and 050, section Release 2.0.1). The figures rest on
the typical-only macro view and are estimates. The logic outside the macros
is given in three classes, each with its leakage inside it, by ``make
power-record``.

=============================== ============== ============== ============== ==============
quantity                        1.1 GHz, 2.2   1.1 GHz, 2.3   1.25 GHz, 2.2  1.25 GHz, 2.3
                                (run 065)      (run 071)      (run 065)      (run 071)
=============================== ============== ============== ============== ==============
workload window (ns)            132,825 to     132,825 to     116,082 to     116,181 to
                                160,687        160,687        140,450        140,548
total power                     53.18 mW       53.56 mW       59.78 mW       60.27 mW
macros, ``macro_mw`` included   40.73 mW       40.73 mW       45.40 mW       45.40 mW
sequential cells                6.50 mW        6.52 mW        7.44 mW        7.46 mW
clock network                   3.70 mW        3.81 mW        4.15 mW        4.43 mW
combinational cells             2.26 mW        2.49 mW        2.79 mW        2.98 mW
outside the macros              12.45 mW       12.83 mW       14.37 mW       14.87 mW
leakage, in the classes above   1.63 mW        1.69 mW        1.63 mW        1.63 mW
worst static drop               4.72 mV        4.71 mV        5.35 mV        5.31 mV
                                (0.75%, VDD)   (0.75%, VDD)   (0.85%, VSS)   (0.84%, VDD)
at 1.25 times the power         0.94%          0.93%          1.06%          1.05%
=============================== ============== ============== ============== ==============

The power outside the macros rises by 0.38 mW at 1.1 GHz and by 0.50 mW at
1.25 GHz against release 2.2. The largest change is in the combinational
cells at 1.1 GHz (0.23 mW) and in the clock network at 1.25 GHz (0.28 mW).
By unit and clock tree level (``make power-record``, run 071), the tree's 158
and 161 buffers take 2.69 and 3.14 mW, its 422 and 434 gate copies 0.81 and
0.94 mW and the 22 macro clock cells 0.31 and 0.35 mW in the 1.1 GHz and
1.25 GHz grades. Each lane takes 3.0 mW at 1.1 GHz and 3.5 mW at 1.25 GHz,
against 2.9 and 3.4 mW in release 2.2. The macros' Liberty power is set by
the clock and does not move.

1.25 GHz grade
~~~~~~~~~~~~~~

The 1.25 GHz grade runs the same workload with ``clk`` at 0.795 ns, within 1%
of its 800 ps constraints (*Nickeline-RC constraints*, section Speed grades),
so the window is shorter in ns and holds the same edges. Its figures are
estimates for the same reason as those of the 1.1 GHz grade.

The macros take 2 x 1.345 pJ x 1.25 GHz + 0.129 mW = 3.49 mW each on Liberty
alone, and the configuration adds the same ``macro_mw`` as at 1.1 GHz, so every
instance stays above its stated figure. The grade's configuration holds the
power outside the macros to 16.3 mW, release 2.0.1's 12.49 mW scaled to the
faster clock (14.19 mW) plus 15% for the faster cells and the added sizing.
In release 2.3 it comes to 14.87 mW, 15.9% above the 1.1 GHz grade for a clock
13.6% faster (run 071). The leakage does not rise with the clock. In release
2.0.1 the grade had fewer setup repair cells than the 1.1 GHz grade (1,788
against 2,297) and half its SLVT cells (529 against 1,103), while its LVT
cells doubled (6,250 against 3,064), and it took 17.2% more power outside the
macros (run 050). ``make power-record GRADE=1250`` gives the figures by unit
and clock tree level.

Release 2.0.1
~~~~~~~~~~~~~

The release 2.0.1 figures, which release 2.1 kept, come from the sign-off of
run 044 at 1.1 GHz and of run 050 at 1.25 GHz, and the release 2.0 figures
from that of run 038:

=============================== =============== =============== ===============
quantity                        1.1 GHz, 2.0.1  1.25 GHz, 2.0.1 1.1 GHz, 2.0
                                (run 044)       (run 050)       (run 038)
=============================== =============== =============== ===============
workload window (ns)            132,728 to      116,082 to      132,728 to
                                160,590         140,450         160,590
total power                     53.22 mW        60.05 mW        62.40 mW
macros, ``macro_mw`` included   40.73 mW        45.40 mW        40.73 mW
sequential cells                6.48 mW         7.44 mW         11.73 mW
clock network                   3.79 mW         4.40 mW         5.82 mW
combinational cells             2.22 mW         2.80 mW         4.13 mW
outside the macros              12.49 mW        14.65 mW        21.67 mW
leakage, in the classes above   1.63 mW         1.62 mW         1.65 mW
worst static drop               4.68 mV         5.28 mV         4.87 mV
                                (0.74%, VSS)    (0.84%, VDD)    (0.77%, VSS)
at 1.25 times the power         0.93%           1.05%           0.97%
=============================== =============== =============== ===============

Release 2.0.1 gates in synthesis every set of eight or more registers that
share an enable (*Floorplan and clocking*, section Clocks). In the workload
window the enabled bits are on at 16.8% of the edges, and a register behind a
closed gate no longer clocks its pins or recirculates its value through a
multiplexer. The configuration's goal holds the power outside the macros to
19.5 mW, 10% below release 2.0. ``make power-record`` gives the figures by
class, unit and clock tree level (run 044): each lane falls from 5.4 to
2.9 mW, and the clock tree buffers from 4.05 to 3.00 mW, while the 412 gate
copies take 0.79 mW.

The grid of release 2.0 is that of release 1.1, shape for shape, so the drop
moves with the current and the placement of the cells alone.

Release 2.0
~~~~~~~~~~~

Release 2.0 places the netlist of release 1.3 again, with 675 spare cells and
24 revision cells, and builds a new clock tree. The total is 0.03 mW above
that of release 1.3. In the sign-off's instance table of run 038 the spare
cells take 0.046 mW, nearly all of it in the 45 spare flip-flops, which stand
on ungated branches and are clocked at every edge while their inputs are
tied low. The revision cells take nothing, and the six root delay cells of
the ``reg_clk`` and ``tck`` trees 0.002 mW. The cells of the two final layouts
by class are:

=============================== =========== ===========
class                           release 1.3 release 2.0
=============================== =========== ===========
logic, the 11 macros included   46,570      46,680
setup repair                    2,973       2,973
hold and port delay             3,184       3,269
clock tree                      577         561
spare                           0           675
revision                        0           24
all but fill, decap and taps    53,304      54,182
=============================== =========== ===========

The counts come from ``scripts/cell_classes.py`` on the final DEF of each
release.

Earlier releases
~~~~~~~~~~~~~~~~

The sign-off of release 1.1 (run 024) gave 62.29 mW, of which the macros took
40.73 mW, the clock network 5.74 mW and leakage 1.65 mW, and a worst static
drop of 4.78 mV on VDD and 4.84 mV on VSS (0.77%). The worst points lay at the
pin buffers of ``u_ctu_ram_0`` (VDD, y = 266.5 um) and ``u_ctu_ram_2`` (VSS,
y = 220.9 um).

Against release 1.0 (run 020), the 4,546 SLVT port delay cells gave way to
735 RVT ones, and leakage fell from 2.02 to 1.65 mW and the power of the
combinational cells from 4.65 to 4.17 mW. The clock network rose from 5.32
to 5.74 mW, because the tree builder put 229 buffers on the new placement
against 182, so the total fell by 0.05 mW only. Its leaf nets with 25 or more
sinks drive 31 sinks on average against 46, with the tree's settings
unchanged. Why the new placement gives
smaller clusters was not looked into.

The release 1.2 ECO (run 029) adds 53 flip-flops, 322 gates, a leaf clock
buffer and 61 repair cells, and removes 135 cells. In its sign-off the
workload power is 62.37 mW (release 1.1: 62.29 mW), with 11.70 mW in the
sequential cells (11.65), 5.77 mW in the clock network (5.74) and the same
leakage, 1.65 mW. The worst static drop is 4.84 mV on VSS, 0.77% of 0.63 V,
as in release 1.1. The workload writes DEVIATION and PLAN_END once a plan, so
the new registers add little switching. The ECO did not edit the grid, and
the ECO sign-off's [frozen] table holds M8 and M9 unchanged.

The release 1.3 ECO (runs 033 and 034) adds 10 gates and 2 hold buffers and
removes 10 cells. Its workload power is 62.37 mW, with the same sequential,
clock and leakage figures as release 1.2, and the worst static drop stays
4.84 mV on VSS (0.77%).
