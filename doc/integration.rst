Chip integration
================

Nickeline-RC is handed to the chip as one hard ASAP7 block, ``nickeline_rc``,
with its own clock trees, power grid up to M9, scan chains and TAP. It comes
in two speed grades, which are built from the same RTL, testbench, outline,
pins, keep-out, macro placement, power grid, spare groups and revision cells.
The chip therefore takes either grade in the same footprint. The 1.1 GHz grade
runs the core clock at the specification's period of 909 ps and the 1.25 GHz
grade at 800 ps. The two layouts differ in their placement, clock trees, scan
stitching and routing. The 41 grid spare groups stand at the same places in
both, while the four unit spare groups and the tie cells of the twelve
revision bits are placed by each grade's own placement, next to the logic
that they serve.

Release 2.1 is a metal-only change of both layouts, layout revisions 2.1 and
2.1-1250, which changes the PLAN_END count and the revision marks and nothing
that the chip sees at the block's edge but the marks (section Release 2.1).
The figures of this manual were measured on the base layouts and hold for
release 2.1 unless that section says otherwise.

The base layouts are layout revision 2.0.1 of release 2.0, named 2.0.1-1250
in the faster grade. They have the function, RTL and revision marks of release 2.0
and a layout that spends less power and fewer cells than release 2.0's,
because synthesis gates the
registers that share an enable and the hold repair is mended at its causes
(*Floorplan and clocking*, sections Clocks and Scan chains). The RTL of
release 2.0 has the function of release 1.3, with the deviation readback of
release 1.2 (*Nickeline-RC specification*, section Plan end) and the register
request served once through ``reg_rst_n``. The sources hold that RTL as it
stands, and the build applies no patches. Each layout holds 45 groups of spare
cells and twelve revision bits, each a pair of tie cells, so that a later
revision can change the logic and the revision marks in the metal layers
alone. The outline, keep-out, macro placement and power grid are those of
release 1.1.

Release 1.2 was an ECO on the release 1.1 layout of run 024 and release 1.3
an ECO on release 1.2, and both kept the clock trees of run 024, so the chip
has balanced its own trees to the arrivals of run 024. Release 2.0 (run 038)
and the earlier releases are built from their tags. The ports and registers
are specified in *Nickeline-RC interface*, and the test logic in
*Nickeline-RC test*.

Every figure below names the run or the measurement that made it. The 1.1 GHz
figures are measured on the final layout of run 044, which the release run 046
rebuilt with an identical final DEF, with the parasitics of its sign-off, and
on the hand-off views of run 046. The 1.25 GHz figures come from the same
measurements on that grade's final layout, its sign-off (run 050) and its
views.
``scripts/integration_figures.py`` prints every layout figure of these notes
from one grade's build folder, which must hold the results of ``make
signoff``, ``make handoff``, ``make clock-arrivals``, ``make tester-hold`` and
``make paths`` with sign-off's parasitics. It fails when a report or a figure
is missing or a line cannot be read::

    python3 scripts/integration_figures.py build
    python3 scripts/integration_figures.py build_1250 --name nickeline_rc_1250

Speed grades
------------

========================== ================================= ======================================
item                       1.1 GHz grade                     1.25 GHz grade
========================== ================================= ======================================
``clk`` period             909 ps                            800 ps
layout revision            2.1, metal-only on 2.0.1          2.1-1250, metal-only on 2.0.1-1250
sign-off of the base       run 044                           run 050
sign-off of release 2.1    run 061                           run 061
release run                run 062                           run 062
constraints                ``constraints/``                  ``constraints/1250/``
sign-off configuration     ``signoff/nickeline_rc_eco.toml`` ``signoff/nickeline_rc_1250_eco.toml``
                           (base: ``nickeline_rc.toml``)     (base: ``nickeline_rc_1250.toml``)
build folder               ``build/``                        ``build_1250/``
hand-off views             ``build/eco/handoff/``            ``build_1250/eco/handoff/``
========================== ================================= ======================================

The revision marks name the function, which the grades share, so both grades
read the same marks. The ID register reads 0x4E520201 and the IDCODE
0x54E52001 in release 2.1, and 0x4E520200 and 0x44E52001 in releases 2.0 to
2.0.2. The chip identifies the grade that it fits from ``release.txt`` in
the hand-off, which names the layout revision (2.1 or 2.1-1250 in release
2.1, 2.0.1 or 2.0.1-1250 before) and the speed grade. The hand-off of run 046 was built before the grades were named,
and its ``release.txt`` names the layout revision alone.
Release 2.0.2 changes the testbench alone, so its hand-off views of both grades
hold the layouts of release 2.0.1-1250, with the same content but for the
dates in the GDS headers. Its ``release.txt`` also names the release, 2.0.2.

The scan chains are stitched by placement, so they differ between the grades,
and the chip must give its pattern tool the scan description of the grade
that it holds (see Test-mode hook-up). The BIST test sequence is the same file
in both grades.

The 1.25 GHz grade's trees are built to the mean arrivals of the 1.1 GHz grade
in run 044, at SS and at FF, so that the chip can balance its own trees for
either grade (see Balancing).

Release 2.1
-----------

Release 2.1 makes the PLAN_END count wrap from 65,535 to 1 (*Nickeline-RC
interface*, section Plan end registers) and changes the revision marks. It is
a metal-only change of each grade's released layout through its spare cells:
layout revision 2.1 on 2.0.1 (1.1 GHz) and 2.1-1250 on 2.0.1-1250 (1.25
GHz). No cell is added, removed, moved or resized, the clock trees, pins,
outline, grid and fill are those of the base, and twelve nets change in each
grade (runs 060 and 061). For the chip this changes:

* the marks: the ID register reads 0x4E520201 and the IDCODE is 0x54E52001
  (version field 0x5), in both grades;
* the test program: the BIST SVF of the hand-off checks the IDCODE
  0x54E52001, so the program must take release 2.1's file, while the scan
  chains and their descriptions are those of the grade's base layout;
* the masks: M1 to M6 and V1 to V5 change, and every device layer, V0, V6, M7
  and the layers above stay as they are (``reports/masks.txt`` of each
  hand-off, run 062).

Measured on the ECO layouts with their sign-off's parasitics (``make
clock-arrivals`` and ``make tester-hold`` with the ECO database), the mean
clock arrivals at the port registers and the tester rules equal those of the
base layouts (runs 044 and 050), so the chip keeps its balancing:

================================== ================ ==================
figure (ps)                        1.1 GHz, 2.1     1.25 GHz, 2.1-1250
================================== ================ ==================
``clk`` mean at SS and FF          205.9, 133.4     208.8, 136.5
``reg_clk`` mean at SS and FF      218.5, 116.2     220.6, 118.9
``tck`` mean at SS and FF          198.6, 126.2     201.9, 128.0
tester rule, sample group          234.2            241.9
tester rule, encoder group         236.1            226.2
tester rule, register group        245.0            244.7
================================== ================ ==================

Outline
-------

The block is a rectangle with its origin at the lower left corner. The core
starts 1.08 um inside the die on every side.

================================ ================================ ================================
quantity                         1.1 GHz (run 044)                1.25 GHz (run 050)
================================ ================================ ================================
die                              134.46 x 268.92 um (36,159 um2)  134.46 x 268.92 um (36,159 um2)
core                             132.30 x 266.76 um               132.30 x 266.76 um
standard cells placed (fill,     39,667                           40,937
decap, taps left out)
spare cells among them           675 in 45 groups                 675 in 45 groups
revision cells among them        24 (12 bits)                     24 (12 bits)
SRAM macros                      11                               11
signal wiring                    M1 to M7, wires on M2 to M7      M1 to M7, wires on M2 to M7
supply straps of the block       M1, M2 and M5 to M9              M1, M2 and M5 to M9
pin layers                       M4 and M6 (west and east),       M4 and M6 (west and east),
                                 M5 and M7 (south)                M5 and M7 (south)
utilization at the floorplan     50.00%                           50.37%
utilization after routing        54.33%                           54.74%
================================ ================================ ================================

The die is the outline fixed at the RTL freeze. The utilization at the
floorplan is that of the synthesized netlist with the macros (floorplan
report), against the 53.0% that sized the outline. Release 2.0 started at
53.09% (run 038) and the patched netlist of release 1.3 at 53.04%. The
utilization after routing counts the cells, taps and macros.

The pins lie on three edges, and the north edge has none. Every pin of both
grades is placed from the interface table of release 1.3
(``doc/data/pin_table_release_1_3.csv``), so each pin keeps the layer, shape
and position that it had in release 1.3. ``make pin-check``, which ``make
signoff`` and ``make handoff`` run, compares the pins, keep-out layers and
outline of a grade's abstract with the table and fails on any difference. On
the abstract of run 046 it compared 432 rows and found none that differ, and
on that of the 1.25 GHz grade it compared 432 rows and found none that
differ. The spans below are those of the pin centres in each abstract.
The hand-off LEF is ``nickeline_rc.lef`` in the grade's hand-off folder,
written by ``make handoff`` from the final database. Its pins are those of
the layout stage's LEF, and its obstructions differ around the signal pins
(see Abstract LEF).

========= ===== ====== ================================ ================= =====================
group     edge  layers ports                            span, 1.1 GHz     span, 1.25 GHz (um)
                                                        (um)
========= ===== ====== ================================ ================= =====================
sample    west  M4, M6 ``smp_*``                        y 40.40 to 110.89 y 40.40 to 110.89
encoder   east  M4, M6 ``qp_*``, ``bits_*``             y 51.15 to 69.07  y 51.15 to 69.07
register  south M5, M7 ``reg_*``, ``reg_clk``,          x 2.03 to 64.14   x 2.03 to 64.14
                       ``reg_rst_n``
core      south M5     ``clk``, ``rst_n``               x 67.21, 68.22    x 67.21, 68.22
test      south M5, M7 ``tck``, ``tms``, ``tdi``,       x 71.31 to 102.25 x 71.31 to 102.25
                       ``tdo``, ``tdo_en``, ``scan_*``
========= ===== ====== ================================ ================= =====================

Keep-out
--------

The 30 x 30 um square at the north-east corner, from (104.46, 238.92) to
(134.46, 268.92) um, is kept free for the chip's process monitor. The block
has no cells, no rows and no shapes of its own on M1 to M5 there, and no
signal wire anywhere in the square. The chip may place the monitor in the
square and wire it on M1 to M5. Those wires reach it across the north or east
edge of the block, since the block's macros and wiring lie against the square
on its west and south sides.

Above M5 the square carries only the block's supply straps, on M6, M7, M8 and
M9, with the vias between them, which the chip must leave in place. A chip
wire over the square on these layers must keep to the gaps that the LEF
leaves between the straps.

The LEF obstructs the square on M1 to M5 as well, because the floorplan's
routing obstructions are written into the abstract. The chip's placement of
the monitor must therefore override these obstructions. The final DEF and the
hand-off LEF of each grade give:

====================================== =============================== ===============================
figure in the square                   1.1 GHz (run 044 DEF,           1.25 GHz (run 050 DEF,
                                       run 046 LEF)                    its hand-off LEF)
====================================== =============================== ===============================
signal wire and via shapes             0                               0
cells and rows                         0 and 0                         0 and 0
supply wires                           22 on M6, 7 on M7, 10 on M8,    22 on M6, 7 on M7, 10 on M8,
                                       10 on M9                        10 on M9
LEF obstruction on M1 to M5            100% on each                    100% on each
LEF obstruction on M6, M7, M8, M9      19.39%, 12.06%, 86.58%, 92.02%  19.39%, 12.06%, 86.58%, 92.02%
====================================== =============================== ===============================

Abstract LEF
------------

The abstract LEF gives the die outline, the signal pins, the M9 straps of VDD
and VSS as supply pins, and obstructions on M1 to M9 (and on the cells'
implant layers). The obstructions stand for every shape of the block that a
chip router must avoid: wires, vias, the cells' pins and obstructions, the
macros and the floorplan's obstructions over the keep-out.

The layout tool writes the obstructions merged. Every shape is grown by ten
track pitches, the shapes are joined and shrunk back, so gaps narrower than
20 pitches (about 1 um on M4 and M5) are closed. ``make handoff`` keeps this
merged view except near the signal pins. Within 1 um of a signal pin its
layer carries the shapes as drawn, and the pin itself with a clearance of one
minimum spacing around it carries no obstruction. Inside that clearance the
only metal left open is the pin's own wire.

===== ============ ============= ============== ================= ==============
layer edges        pins, 1.1 GHz pins, 1.25 GHz pin shape (um)    clearance (um)
                   (run 046)
===== ============ ============= ============== ================= ==============
M4    west, east   126           126            0.084 x 0.024     0.024
M6    west, east   118           118            0.069 x 0.032     0.032
M5    south        70            70             0.024 x 0.084     0.024
M7    south        68            68             0.032 x 0.069     0.032
all                382           382
===== ============ ============= ============== ================= ==============

The pin shapes are those of the release 1.3 table, to which ``make
pin-check`` holds both grades. Every signal pin touches its edge, and a chip
wire reaches it on the pin's own layer and track, across that edge. The drawn
shapes near the pins are needed because a merged obstruction is wide metal,
and the kit asks 0.072 um between a wire and metal wider than the minimum on
M4 to M7. With the merged view up to the clearance, the router found access
points for 41 of the 382 pins of release 1.0. Drawn shapes from 0.1 um around
each pin were enough for all of them, and 1 um is kept.

``make handoff`` writes both views with the layout tool, the merged one and
one with every shape as drawn, and builds the hand-off LEF from them. Its
check of the abstract (``reports/abstract.txt`` in the hand-off folder) fails
when a signal pin overlaps an obstruction of its own layer, or when drawn
metal lies outside the obstructions anywhere but on a pin's own wire within
the clearance.

Router access
~~~~~~~~~~~~~

``make abstract-access``, which ``make handoff`` also runs, reads the kit's
technology LEF and the abstract alone. It places the block 8.64 um inside an
otherwise empty die, puts a net on every signal pin and runs the router's pin
access. It fails unless every signal pin has an access point that opens across
the pin's own edge, and its report is ``reports/abstract_access.txt`` in the
hand-off folder. The abstract that release 1.0 was handed over with, the one
that ``make handoff`` writes on the same database, and those of the two
grades give:

======================== ============ ============== ================ ================
figure                   release 1.0  release 1.0,   1.1 GHz          1.25 GHz
                                      ``make         (run 046)
                                      handoff``
======================== ============ ============== ================ ================
signal pins under an     380          0              0                0
obstruction of their
own layer
pins with an access      372          382            382              382
point
pins reached across      371          382            382              382
their edge
pins without an access   10           0              0                0
point
drawn metal left open    none         264 pieces,    226 pieces, all  221 pieces, none
                                      all pins' own  pins' own wire   away from a
                                      wire in the    in the           clearance
                                      clearance      clearance
======================== ============ ============== ================ ================

The abstracts of runs 024 (release 1.1) and 040 (release 2.0) passed the same
check and access run. Note that the router's pin access accepts an
obstruction that lies on the pin itself. It found access points for 370 of
the 380 covered pins of release 1.0, so a covered pin is found by the check
of the abstract rather than by the access run.

Supplies
--------

The block has one supply, VDD with its ground VSS, at 0.63 V at the SS
corner. The chip feeds it from bumps on the M9 straps, which are the only
supply pins in the LEF. Both grades have the same grid.

===== ======== ========== ========== ======================== ========================
layer grade    direction  width (um) VDD centres (um)         VSS centres (um)
===== ======== ========== ========== ======================== ========================
M9    1.1 GHz  vertical   1.9        x = 6.08 + 6 k,          x = 3.08 + 6 k,
                                     k = 0 to 21              k = 0 to 21
M9    1.25 GHz vertical   1.9        x = 6.08 + 6 k,          x = 3.08 + 6 k,
                                     22 straps                22 straps
M8    1.1 GHz  horizontal 1.9        y = 6.08 + 6 k,          y = 3.08 + 6 k,
                                     k = 0 to 43              k = 0 to 44
M8    1.25 GHz horizontal 1.9        y = 6.08 + 6 k,          y = 3.08 + 6 k,
                                     44 straps                45 straps
===== ======== ========== ========== ======================== ========================

The 1.1 GHz positions come from the final DEF of run 044. VDD and VSS straps
alternate 3 um apart, which leaves 1.1 um between neighbours. In run 044 the
M9 straps run from y = 1.07 um to 267.85 (VDD) or 268.03 um (VSS), and the M8
straps from x = 1.81 (VSS) or 5.13 um (VDD) to 130.35 (VSS) or 133.03 um
(VDD). The final DEF of the 1.25 GHz grade gives the same positions and the
same ends, from y = 1.07 um to 267.85 (VDD) or 268.03 um (VSS) on M9 and
from x = 1.81 (VSS) or 5.13 um (VDD) to 130.35 (VSS) or 133.03 um (VDD) on
M8. The
grid below M8 is described in *Floorplan and clocking*, section Power grid
and bumps.

Bumps
~~~~~

The drop figures assume one bump pattern, and they hold for that pattern
alone. The bumps form an array of 3 x 6 at a 50 um pitch, centred on the die,
with the first bump at (17.23, 9.46) um in the bump report of the power stage
of run 044 and at (17.23, 9.46) um in that of the 1.25 GHz grade.
Bump (column, row) is VDD when column + row is even and VSS otherwise, so the
nets alternate in both directions. Each bump is a 16 um pad, modelled
by one feed point at every crossing of an M9 and an M8 strap of its own net
under the pad. That gives 64 feed points a rail in run 044 (64 and 64 in
the 1.25 GHz grade), which each grade's sign-off configuration
lists in its table ``[power.sources]``. A chip whose bumps over the block
differ in pitch, position or net order must have the drop computed again with
its own feed points.

Static drop
~~~~~~~~~~~

Sign-off computes the static drop of each grade at the SS corner with the
extracted final netlist, at the power of the testbench's workload run at the
grade's clock. The drop is proportional to the current, so the figure at 1.25
times that power, the specification's condition, is 1.25 times the measured
one.

====== ========= =============== ============ ========== ===========================
rail   grade     workload power  worst drop   share of   at 1.25 times the power
                 (macros)                     0.63 V
====== ========= =============== ============ ========== ===========================
VDD    1.1 GHz   53.22 mW        4.65 mV      0.74%      5.81 mV, 0.92%
                 (40.73 mW)
VSS    1.1 GHz   53.22 mW        4.68 mV      0.74%      5.85 mV, 0.93%
                 (40.73 mW)
VDD    1.25 GHz  60.05 mW        5.28 mV      0.84%      6.60 mV, 1.05%
                 (45.40 mW)
VSS    1.25 GHz  60.05 mW        5.26 mV      0.84%      6.57 mV, 1.04%
                 (45.40 mW)
====== ========= =============== ============ ========== ===========================

The 1.1 GHz figures are those of the sign-off of run 044 and the 1.25 GHz
figures those of run 050, whose workload ran ``clk`` at 795 ps (*Power and
static drop*, section 1.25 GHz grade). Release 2.0 dropped
4.87 mV (0.77%) at worst, on VSS, at 62.40 mW (run 038), and release 1.3 4.84
mV (0.77%), on VSS, at 62.37 mW (run 034).

The specification allows 3% of the supply (18.9 mV) on each rail at 1.25
times the workload's power. That limit covers the whole path from the bump to
the cells, and the drops of the chip and of the block add, so the two levels
share it. Sign-off held the block alone to the whole limit (2.4% at the
workload's power). The block's own share and what remains for the chip are:

====== ========= ================ ============ ==================================
rail   grade     block at 1.25 x  share of 3%  left for the chip at 1.25 x
====== ========= ================ ============ ==================================
VDD    1.1 GHz   0.92%            31%          2.08% (13.1 mV)
VSS    1.1 GHz   0.93%            31%          2.07% (13.1 mV)
VDD    1.25 GHz  1.05%            35%          1.95% (12.3 mV)
VSS    1.25 GHz  1.04%            35%          1.96% (12.3 mV)
====== ========= ================ ============ ==================================

A chip that takes either grade must leave the smaller of the two remainders.
The chip's part is the drop from its supply to the block's feed points, that
is, through the package, the bumps and whatever lies between the pads and the
M9 straps. In run 044 the worst points of the block lie at the clock cells of
the SRAM macros among the CTU banks in the north-west of the core, at (19.44,
266.49) um on VDD and (30.40, 191.16) um on VSS (*Power and static drop*,
Results). In the 1.25 GHz grade they lie at macro clock cells in the same
area, at (19.44, 266.49) um on VDD and (19.44, 220.86) um on VSS.

Clocks
------

The block has three clocks, each with its own tree from its south-edge pin.

=========== =============== =============== ===========================================
clock       period, 1.1 GHz period, 1.25    use
                            GHz
=========== =============== =============== ===========================================
``clk``     909 ps          800 ps          core, sample stream, encoder ports, scan
                                            ports
``reg_clk`` 4 ns            4 ns            register port, asynchronous to ``clk``
``tck``     20 ns           20 ns           TAP, asynchronous to ``clk``
=========== =============== =============== ===========================================

In shift and capture the three pins are driven together as one 100 MHz
tester clock in both grades. The scan-mode crossings between the domains
carry a hold check, so the ``reg_clk`` and ``tck`` trees are kept close to the
core tree's mean arrival at SS. The chip must deliver the three edges to the
pins together in these modes. Any skew between the pins adds to the
crossings' hold, and the worst hold slack of the scan modes at FF is +10.5 ps
in the sign-off of run 044 and +10.4 ps in that of the 1.25 GHz grade.

Each tree of the 1.1 GHz grade is built to the mean arrival of release 1.3 at
SS, to which the chip has balanced its own trees (*Floorplan and clocking*,
section Clocks). The trees of the 1.25 GHz grade are built to the 1.1 GHz
grade's mean arrivals of run 044 at SS and at FF. Where a tree falls short of
its target, delay cells stand between the clock pin and the tree's root
buffer. The final layouts hold these:

=========== ======================================== ========================================
clock       1.1 GHz (run 044)                        1.25 GHz (run 050)
=========== ======================================== ========================================
``clk``     no delay cell, root BUFx16f (SLVT)       no delay cell, root BUFx16f (SLVT)
``reg_clk`` four delay cells, two HB1xp67 and two    five delay cells, an HB1xp67 and three
            BUFx4 (RVT), root BUFx24 (SLVT)          BUFx4 (RVT) and a BUFx2 (SLVT), root
                                                     BUFx12 (SLVT)
``tck``     two delay cells, an HB1xp67 (RVT) and a  three delay cells, a BUFx2 and a BUFx4
            BUFx4 (LVT), root BUFx24 (SLVT)          (LVT) and a BUFx4 (RVT), root BUFx24
                                                     (SLVT)
=========== ======================================== ========================================

Insertion delay
~~~~~~~~~~~~~~~

The tables give the arrival of the active clock edge at the register clock
pins, measured from the block's clock pin, in ps. A port register is one that
an input port reaches without passing another register, or one that reaches
an output port in the same way. The figures are midway between the early and
the late arrival, so they carry no derate, and the spread is the maximum less
the minimum.

The 1.1 GHz grade, on the final layout of run 044:

=========== =========== ========= ======================== ========================
group       clock       registers SS min, mean, max        FF min, mean, max
                                  (spread)                 (spread)
=========== =========== ========= ======================== ========================
sample      ``clk``     178       204.4, 205.8, 207.1      136.5, 137.9, 139.1
                                  (2.7)                    (2.7)
encoder     ``clk``     66        198.2, 201.1, 209.4      130.3, 135.5, 141.7
                                  (11.2)                   (11.4)
register    ``reg_clk`` 77        216.9, 218.5, 219.5      114.6, 116.2, 117.4
                                  (2.7)                    (2.8)
TAP         ``tck``     16        197.9, 199.5, 207.6      125.5, 126.2, 126.8
                                  (9.7)                    (1.3)
scan        ``clk``     47        196.4, 207.2, 217.8      126.0, 133.6, 141.0
                                  (21.4)                   (15.0)
scan        ``tck``     1         207.6                    126.8
all         ``clk``     11,568    184.5, 205.9, 225.5      116.9, 133.4, 149.1
                                  (41.1)                   (32.2)
all         ``reg_clk`` 86        216.9, 218.5, 219.7      114.6, 116.2, 117.6
                                  (2.9)                    (3.0)
all         ``tck``     56        197.6, 198.6, 207.6      125.5, 126.2, 126.8
                                  (10.0)                   (1.3)
=========== =========== ========= ======================== ========================

The 1.25 GHz grade, on its final layout (run 050):

=========== =========== ========= ======================== ========================
group       clock       registers SS min, mean, max        FF min, mean, max
                                  (spread)                 (spread)
=========== =========== ========= ======================== ========================
sample      ``clk``     178       199.2, 206.4, 214.2      133.8, 140.8, 148.1
                                  (14.9)                   (14.3)
encoder     ``clk``     66        199.4, 200.9, 207.8      137.9, 139.1, 141.0
                                  (8.4)                    (3.1)
register    ``reg_clk`` 77        219.7, 220.6, 221.3      117.5, 118.8, 119.8
                                  (1.6)                    (2.3)
TAP         ``tck``     16        200.9, 203.0, 215.9      127.6, 128.1, 128.5
                                  (15.0)                   (0.9)
scan        ``clk``     47        191.8, 209.8, 226.4      123.2, 137.9, 149.7
                                  (34.6)                   (26.5)
scan        ``tck``     1         215.9                    128.3
all         ``clk``     11,568    191.3, 208.8, 229.9      122.6, 136.5, 151.9
                                  (38.6)                   (29.3)
all         ``reg_clk`` 86        219.7, 220.6, 221.3      117.5, 118.9, 119.8
                                  (1.6)                    (2.3)
all         ``tck``     56        200.9, 201.9, 215.9      127.3, 128.0, 128.6
                                  (15.0)                   (1.4)
=========== =========== ========= ======================== ========================

The figures are measured on each grade's final database with the SS and FF
parasitics that its sign-off extracted, under the functional constraints, by
``make clock-arrivals`` (one corner a run of the layout tool). The SRAM
macros are no registers here. They are clocked through taps of their own,
ahead of their wrapper registers. The spare flip-flops are counted with the
registers of their clocks. The scan row on ``tck`` is the head of chain 0, the ``tdo_en``
flip-flop. The two flip-flops that drive ``tdo`` and ``tdo_en`` take the
falling edge of ``tck``, and their figures are counted from that edge.

The mean arrivals of the 1.1 GHz grade against those of release 1.3 are given
below in ps. The release 1.3 figures are those of the same measurement on the
final database of run 024, whose trees releases 1.2 and 1.3 kept.

=========== =========== ========= ========= ======= ========= ========= =======
group       clock       SS, 1.3   SS, 2.0.1 change  FF, 1.3   FF, 2.0.1 change
=========== =========== ========= ========= ======= ========= ========= =======
sample      ``clk``     202.9     205.8     +2.9    134.3     137.9     +3.6
encoder     ``clk``     197.5     201.1     +3.6    130.5     135.5     +5.0
register    ``reg_clk`` 219.5     218.5     -1.0    121.5     116.2     -5.3
TAP         ``tck``     202.1     199.5     -2.6    121.0     126.2     +5.2
scan        ``clk``     200.7     207.2     +6.5    129.5     133.6     +4.1
scan        ``tck``     222.1     207.6     -14.5   123.8     126.8     +3.0
all         ``clk``     202.2     205.9     +3.7    131.3     133.4     +2.1
all         ``reg_clk`` 219.4     218.5     -0.9    121.5     116.2     -5.3
all         ``tck``     200.3     198.6     -1.7    121.6     126.2     +4.6
=========== =========== ========= ========= ======= ========= ========= =======

Sign-off's own mean arrivals of run 044 agree within 0.2 ps (``clk`` 206.0
and 133.4 ps, ``reg_clk`` 218.6 and 116.2 ps, ``tck`` 198.8 and 126.2 ps at SS
and FF), and they are the same in all four modes. Its core skew figure of run
044, 41.1 ps, is its own measure (27.5 ps in run 038, 38.2 ps in run 024). In
the sign-off of the 1.25 GHz grade the means are ``clk`` 208.8 and
136.5 ps, ``reg_clk`` 220.9 and 118.9 ps and ``tck`` 202.2 and 128.1 ps,
and the core skew is 38.6 ps.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean arrival of each clock must stay within 5 ps of that of release 1.3
at SS and at FF, and the tester rule of each port group with it (*Design
review*, DR-21 and DR-31). On the layout of release 2.0.1 (run 044, sign-off's
parasitics) the means of ``clk`` and ``tck`` and the ``reg_clk`` mean at SS
keep to that, and two figures move further:

================== =========== ============= ======== ==================================
figure             release 1.3 release 2.0.1 change   what the chip must do
================== =========== ============= ======== ==================================
tester rule of the 225.8 ps    236.1 ps      +10.3 ps hold the encoder inputs at least
encoder group                                         until 236.1 ps after the ``clk``
(``qp_*``,                                            edge at the pin, 10.3 ps longer
``bits_*``)                                           than for release 1.3
``reg_clk`` mean   121.5 ps    116.2 ps      -5.3 ps  rebalance the chip's register
arrival at FF                                         port registers to 116.2 ps, or
                                                      allow 5.3 ps more hold on
                                                      ``reg_ack`` and ``reg_rdata``
================== =========== ============= ======== ==================================

The gated tree spreads the encoder group's registers over 11.2 ps at SS (198.2
to 209.4 ps), and the rule follows the latest of them. The ``reg_clk`` tree is
that of release 2.0 with its root delays searched at SS alone, and its FF mean
comes 0.3 ps outside the window. The other figures, release 1.3 against
release 2.0.1: ``clk`` 202.2 and 205.9 ps at SS, 131.3 and 133.4 ps at FF;
``reg_clk`` 219.4 and 218.5 ps at SS; ``tck`` 200.3 and 198.6 ps at SS, 121.6
and 126.2 ps at FF; the sample rule 231.9 and 234.2 ps; the register rule
242.8 and 245.0 ps. Release 2.0 (run 038) kept every mean within 5 ps and
moved the encoder rule 5.2 ps earlier, to 220.6 ps.

These are the figures of the 1.1 GHz grade. The 1.25 GHz grade is built to
the 1.1 GHz grade's means, and its own figures are in the tables of
Insertion delay and of Functional ports in the scan modes.

Balancing
~~~~~~~~~

For the sample, encoder and register ports the chip should clock its own
registers on these interfaces at the block's mean arrival, which is the
instant that the port budgets count from in every mode, the scan modes
included (see Port timing). In the 1.1 GHz grade that is the chip's delay to
the block's clock pin plus 205.9 ps at SS and 133.4 ps at FF for ``clk``, and
plus 218.5 ps and 116.2 ps for ``reg_clk`` (``make clock-arrivals``, run 044).
A chip balanced to release 1.3 (``clk`` 202.2 and 131.3 ps, ``reg_clk`` 219.4
and 121.5 ps, the same measurement on run 024) lies within 5 ps of these for
``clk`` and for ``reg_clk`` at SS. At FF its ``reg_clk`` registers now clock
5.3 ps after the block's mean. That adds to the hold of the register port's
inputs and is taken from the hold of the chip's registers that capture
``reg_ack`` and ``reg_rdata``, so the chip must rebalance that tree or check
those paths with the block's views.

In the 1.25 GHz grade the same instants are the clock pin plus 208.8 ps at
SS and 136.5 ps at FF for ``clk``, and plus 220.6 ps and 118.9 ps
for ``reg_clk`` (``make clock-arrivals``, run 050). A chip that takes either grade balances to one of them and
must allow for the difference between the two at each port, for setup as
well as hold. The block's port registers stand within the spread above around
that instant, and the block's own timing already covers them. The TAP and
scan ports are timed at the pins, so their registers need no balancing
against the block's trees.

The block's Liberty views carry its clock trees, so the chip's timing analysis
with those views sees the insertion delay by itself. The figures here serve
to plan the chip's trees.

Port timing
-----------

The block was closed against a budget on every port. The chip's side of each
port path must fit what the budget leaves to it. The budgets are times on the
chip's wires and are the same in both grades, except where they are a share
of the ``clk`` period. Minimum delays are 0 on every port.

======================================= ============ ======== ============== ======================
ports                                   modes        clock    budget         counts from
======================================= ============ ======== ============== ======================
``smp_*``                               func, bist   clk      450 ps         mean arrival at the
                                                                             registers
``qp_*``, ``bits_*``                    func, bist   clk      330 ps         mean arrival at the
                                                                             registers
``reg_*``                               func, bist   reg_clk  1.8 ns         mean arrival at the
                                                                             registers
``tms``, ``tdi``, ``tdo``, ``tdo_en``   func, bist   tck      8 ns (40%)     the ``tck`` pin
``scan_*``                              func, bist   clk      363.6 ps at    the ``clk`` pin
                                                              1.1 GHz, 320
                                                              ps at 1.25 GHz
                                                              (40%)
``smp_*``, ``qp_*``, ``bits_*``         shift,       clk      4 ns (40%)     mean arrival at the
                                        capture                              registers
``reg_*`` but ``reg_rst_n``             shift,       reg_clk  4 ns (40%)     mean arrival at the
                                        capture                              registers
``rst_n``, ``reg_rst_n``                shift,       its      4 ns (40%)     its clock pin
                                        capture      clock
TAP and ``scan_*``                      shift,       its      4 ns (40%)     its clock pin
                                        capture      clock
======================================= ============ ======== ============== ======================

The budget is the input delay of an input and the output delay of an output,
as the constraints give them (*Nickeline-RC constraints*, Port budgets).

For an input counted from the mean arrival, the chip must present the data at
the block's pin at most the budget after the clock edge reaches the block's
mean register arrival, at SS. For an output, the chip has the budget from the
block's pin to the setup of its capture register, counted to the next edge at
the same instant. With the chip's registers balanced to that instant as above,
the chip's clock-to-output and wire to the pin must fit in 450 ps on the
sample stream, 330 ps on the encoder ports and 1.8 ns on the register port,
and so must the wire from an output pin with the setup of the capture
register. A minimum delay of 0 means that an input may change no earlier than
that instant at FF, and that the chip's path from an output pin must cover its
own hold time from it.

The block keeps the rest of the period, less the setup uncertainty of 3% of
the period, for its own side of the path, which runs from the mean arrival
through an input pin to the first register, or from the launching register to
an output pin. The faster grade has less of it.

==================== ======== =========================== ===========================
ports                budget   block's side at 909 ps      block's side at 800 ps
                              (27.3 ps uncertainty)       (24 ps uncertainty)
==================== ======== =========================== ===========================
``smp_*``            450 ps   431.7 ps                    326 ps
``qp_*``, ``bits_*`` 330 ps   551.7 ps                    446 ps
``reg_*``            1.8 ns   2,080 ps (4 ns period,      2,080 ps (4 ns period,
                              120 ps uncertainty)         120 ps uncertainty)
==================== ======== =========================== ===========================

For the TAP and scan ports the tester drives and strobes the pins. An input
must settle within 40% of the period after the clock edge at the block's pin
and must not change before that edge. An output is valid from 40% of the
period before the next edge at the pin. ``tdo`` is launched on the falling
edge of ``tck`` and strobed on the rising one, so the block has half a period
less 8 ns (2 ns) to bring it to the pin, and the chip has 8 ns from the pin to
the strobe.

Functional ports in the scan modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift and capture the sample, encoder and register ports keep the
functional rule: they count from the block's mean arrival, with a budget of
40% of the 10 ns tester period. The chip must drive and sample them with its
own registers on the test clock, clocked at the block's mean arrival as in the
functional mode (see Balancing). The block adds no delay to these ports for
any other source.

A chip that wires such a port straight to a tester pin must hold the input
until the latest SS arrival of that port group's registers plus the 8 ps hold
uncertainty after the clock edge at the block's pin, since a slow die clocks
its registers later than the FF figures of the insertion tables. The tables
below give that instant for each group and grade, from the final layout with the SS
parasitics of its sign-off. ``make tester-hold`` derives it from the late
arrival at each group's register clock pins and times capture at SS with every
input of the group changing at that instant against the pin. It fails if any
input then misses hold. The rule takes the late arrival, with the 5% derate
that the timer applies to hold checks, so it lies above the midway maxima of
the insertion tables (207.1, 209.4 and 219.5 ps in the 1.1 GHz grade). The
last column gives the same measurement with the inputs changing at the FF
mean of release 1.3 (131.3 ps on ``clk``, 121.5 ps on ``reg_clk``).

The 1.1 GHz grade, on the layout of run 044, against the rule of release 1.3:

=========== =========== ============ =========== =========== ======== ============ ============
group       clock       latest       earliest    earliest    change   hold at SS   hold at SS
                        register     change,     change,              with a       with a
                        clock at SS  release 1.3 release              change at    change at
                        (late)                   2.0.1                the rule     the FF mean
=========== =========== ============ =========== =========== ======== ============ ============
sample      ``clk``     226.2 ps     231.9 ps    234.2 ps    +2.3 ps  +106.8 ps    +3.9 ps
encoder     ``clk``     228.1 ps     225.8 ps    236.1 ps    +10.3 ps +116.0 ps    +11.2 ps
register    ``reg_clk`` 237.0 ps     242.8 ps    245.0 ps    +2.2 ps  +78.2 ps     -45.4 ps
=========== =========== ============ =========== =========== ======== ============ ============

The 1.25 GHz grade, on its final layout (run 050), against the rule of the
1.1 GHz grade:

=========== =========== ============ =========== =========== ========= ============ ============
group       clock       latest       earliest    earliest    change    hold at SS   hold at SS
                        register     change,     change,               with a       with a
                        clock at SS  1.1 GHz     1.25 GHz              change at    change at
                        (late)                                         the rule     the FF mean
=========== =========== ============ =========== =========== ========= ============ ============
sample      ``clk``     233.9 ps     234.2 ps    241.9 ps    +7.7 ps   +117.4 ps    +6.8 ps
encoder     ``clk``     218.2 ps     236.1 ps    226.2 ps    -9.9 ps   +107.2 ps    +12.3 ps
register    ``reg_clk`` 236.7 ps     245.0 ps    244.7 ps    -0.3 ps   +74.6 ps     -48.6 ps
=========== =========== ============ =========== =========== ========= ============ ============

The rule is the earliest instant at which an input may change, so a tester
program that holds the inputs longer still meets it. A program written for
both grades holds each input until the later of the two rules. The release
1.3 rules are those of ``make tester-hold`` on the release 1.3 layout with the
SS parasitics of its sign-off (run 034). The release 1.1 layout of run 024
gave the same sample rule, 221.1 ps for the encoder group and 242.7 ps for
the register group. The encoder rule of release 2.0.1 comes 10.3 ps later
than that of release 1.3, beyond the 5 ps of DR-21 (see Figures against
release 1.3).

The FF mean arrival is too early for this. With the inputs changing at the FF
mean of release 1.3 the register port misses hold at SS in run 044, and the
sample and encoder groups keep a few ps (run 024: missed by 46.1 and 6.7 ps
on the register and sample groups, and +15.2 ps on the encoder group). An
output may be strobed up to the next edge less the 40% budget, as in the
functional mode. The TAP, scan and reset ports are timed at the pins and need
no such rule.

Every input, the clocks included, was timed as driven by a
``BUFx2_ASAP7_75t_R``, and every output as loading 5 fF. A port with another
driver or load must be timed again at the chip, for hold as well as setup.

The three clocks are asynchronous in the functional and BIST modes. The
crossings between them pass synchronizers inside the block and are bounded
there, so the chip times none of them.

Resets
------

The flip-flops have no reset pin. Each reset pin is synchronized into its clock
by two flip-flops and one fan-out register, so its clock must run while the
reset is low. The lengths below are from *Nickeline-RC specification*, section
Resets. Both reset pins are asynchronous in the functional and BIST modes,
since they feed synchronizers alone, so the chip's reset sources need no
timing against the block's clocks there.

In shift and capture both resets are timed against their clock pins, as in
release 1.0, because the chip's reset sources are not balanced to the block's
trees. A reset may change no earlier than the clock edge at the block's pin
and must settle within 4 ns (40%) after it. The block carries the delay that
this needs on the reset paths. The first synchronizer flip-flops keep between
+26.5 and +45.3 ps of hold at FF in both scan modes on the layout of run 044,
and between +23.5 and +57.7 ps on that of the 1.25 GHz grade (``make
paths`` with the parasitics of each sign-off).

============= =========== ============================================ =====================
reset         clock       clears                                       minimum length
============= =========== ============================================ =====================
``rst_n``     ``clk``     all core state and the BIST enable, not the  8 ``clk`` cycles
                          core end of the register crossing and not
                          the memories
``reg_rst_n`` ``reg_clk`` the register front end and, through a        4 ``reg_clk`` cycles
                          synchronizer, the core end of the crossing   and 8 ``clk`` cycles
TMS high      ``tck``     the TAP (Test-Logic-Reset, IDCODE selected,  5 ``tck`` cycles
                          BIST control cleared)
============= =========== ============================================ =====================

At power-up the chip must apply both ``rst_n`` and ``reg_rst_n`` with both
clocks running, because neither clears the other's part. ``reg_req`` must be
driven whenever ``reg_clk`` runs, power-up included, because since release
1.3 the request pipeline has no reset and samples it at every edge. A request
that the host holds high through ``reg_rst_n`` is served once since release
1.3.
Releases 1.1 and 1.2 serve it again 9 ``reg_clk`` edges after the reset ends,
so a host of those releases must drop ``reg_req`` at ``reg_rst_n``. The TAP has no TRST
pin and powers up in an arbitrary state, so the chip resets it with TMS high
at five rising ``tck`` edges before it first uses the TAP. ``tdo_en`` is known
only from the falling edge after that. The walk to Test-Logic-Reset can start
a BIST run (*Nickeline-RC test*, section TMS reset), so at power-up the chip
holds ``rst_n`` low from before the first TMS reset until after its fifth
``tck`` edge. The history flip-flop of the BIST start then takes the level
during the reset and starts no run.

After ``rst_n`` rises the core leaves reset at the fourth ``clk`` edge.
``qp_req_ready`` and ``bits_ready`` are high after that edge, and the first
transfer can be accepted at the fifth. ``smp_ready`` stays low until the clear
that follows every reset has ended (256 cycles). Beats are then accepted and
discarded until the next frame-start block. The register port's behaviour
across both resets is given in *Nickeline-RC interface*, section Register
port.
After a BIST run ``rst_n`` must be applied again before functional use
(*Nickeline-RC test*, sections Test sequence and Resets and the BIST).

Test-mode hook-up
-----------------

The chip drives the block's test ports from its test controller or from pins.
The table gives the level of each in each use.

================== ============= ================== ================== ==================
port               function      BIST               scan shift         scan capture
================== ============= ================== ================== ==================
``scan_mode``      0             0                  1                  1
``scan_en``        0             0                  1                  0
``scan_in[23:0]``  any, ignored  any, ignored       pattern            pattern
``scan_out[23:0]`` not used      not used           response           response
``clk``            1.1 or 1.25   1.1 or 1.25 GHz,   tester clock,      tester clock,
                   GHz, the      the grade's        100 MHz            100 MHz
                   grade's
``reg_clk``        250 MHz       250 MHz            the same clock     the same clock
``tck``            50 MHz        50 MHz             the same clock     the same clock
================== ============= ================== ================== ==================

``scan_mode`` is held at 1 through the whole scan test, which keeps every
SRAM macro disabled. ``scan_en`` also enables every clock gate, and it reaches
every flip-flop through a buffer tree. Neither is registered in the block, and
both are timed like the other scan ports, against the ``clk`` pin. The
clock frequencies of the table are those that the block was timed at.

Each grade has 24 chains of its own order, which its hand-off's scan
description (``nickeline_rc_scan.def``, traced on the final layout) gives to
the pattern tool, and ``make scan-shift`` measures each chain's latency on the
final netlist:

=================================== ======================== ========================
figure                              1.1 GHz (run 046 scan    1.25 GHz (run 050, its
                                    description, run 044     hand-off's scan
                                    shift)                   description)
=================================== ======================== ========================
chains                              24                       24
flip-flops, spare ones among them   11,710 and 45            11,710 and 45
chains of 488 flip-flops            22 (0 to 21)             22 (0 to 21)
chains of 487 flip-flops            2 (22, 23)               2 (22, 23)
lockup latches on chain 0           2                        2
falling-edge flip-flops on chain 0  2, at positions 0 and 32 2, at positions 0 and 32
latency of chain 0                  486 shift cycles         486 shift cycles
latency of the other chains         488 or 487 (their        488 or 487 (their
                                    length)                  length)
=================================== ======================== ========================

A complete load or unload takes as many shift cycles as the longest latency,
488 in both grades, and the pattern tool pads each shorter chain by
leading bits up to it, chain 0 by two and chains 22 and 23 by one. A
falling-edge flip-flop whose input changes on the rising edge hands the bit
on within the same cycle and adds no cycle of latency. Chain 0 of release
2.0.1 has two such flip-flops, ``tdo_en`` at its head and ``tdo`` at position
32, so it returns a bit two cycles earlier than its length. In release 2.0
the two stood together at its head, the second took the bit from the first,
and chain 0 had a latency of 487. In releases 1.2 and 1.3 the chains held 486
or 487 flip-flops with a latency of 486 cycles each, and in release 1.1 483 or
484. Chain 0 opens with the ``tck`` and ``reg_clk`` flip-flops and changes clock
twice through lockup latches. The parity of each chain is in *Nickeline-RC
test*, section Scan.

The TAP follows IEEE 1149.1 with a 4-bit instruction register (IDCODE,
BIST_CONTROL, BIST_STATUS, BYPASS) and no boundary register. ``tdo`` and
``tdo_en`` are two-state outputs from flip-flops on the falling ``tck`` edge.
``tdo_en`` is high in Shift-IR and Shift-DR, and ``tdo`` carries data only
then (*Nickeline-RC test*, section TDO timing). The block never drives a
shared line itself. The chip owns the TDO pad or the multiplexer of its TAP
chain, and it drives the shared TDO from ``tdo`` with ``tdo_en`` as the
enable or select. The BIST is started and read through the TAP as
*Nickeline-RC test* describes, and the test sequence is also given as an SVF
file (see Hand-off views).

Parameters
----------

Three top-level parameters set the IDCODE (*Nickeline-RC test*, section
IDCODE). Their defaults give the IDCODE 0x54E52001 in release 2.1 and
0x44E52001 in releases 2.0 to 2.0.2 (0x34E52001 in release 1.3, 0x24E52001 in
release 1.2 and 0x14E52001 in release 1.1).

=========================== ======== ============ ============================================
parameter                   bits     default      field
=========================== ======== ============ ============================================
``IDCODE_VERSION``          4        0x5          version, IDCODE bits 31:28
``IDCODE_PART``             16       0x4E52       part number, bits 27:12
``IDCODE_MANUFACTURER``     11       0x000        JEP106 manufacturer code, bits 11:1
=========================== ======== ============ ============================================

The default manufacturer code names no manufacturer, and the chip must
replace it with its own. The part number and the manufacturer code are
constants in the netlist, and the flow passes no IDCODE parameter to
synthesis, so other values need a new synthesis, layout and sign-off of the
block. The version field is held in four revision cells, whose values
``IDCODE_VERSION`` sets, and a revision made in the metal layers alone can
change it bit by bit (*Nickeline-RC microarchitecture*, section Revision
cells). The views of a release carry the values of that release. The
hand-off netlist of run 046 ties the version to 0x4 and the minor revision
of the ID register to 0x00, and that of the 1.25 GHz grade to 0x4 and
0x00. Release 2.1 moved bit 0 of each to its TIEHI cell, in both grades.

The ID register of the register port is not a parameter. It reads 0x4E520201
in release 2.1 and 0x4E520200 in releases 2.0 to 2.0.2 (0x4E520103 in release
1.3, 0x4E520102 in release 1.2 and 0x4E520100 in release 1.1). Its low byte,
the minor revision, is held in eight revision cells that a metal-only
revision can change in the same way, and the rest of the word changes only
with a full mask set.

``LANES`` sets the number of measuring lanes, and its default is 2. Each lane
takes one 8 x 8 block every 16 cycles, which is 4 samples a cycle, or 4.4
Gsample/s at 1.1 GHz and 5.0 Gsample/s at 1.25 GHz. The specification asks
for 3.98 Gsample/s. With two lanes the workload run of the testbench measured
8.807 Gsample/s in the sign-off of run 044 and 10.069 Gsample/s in that of
the 1.25 GHz grade (run 050), whose testbench runs ``clk`` at 795 ps. The
Makefile passes the value to synthesis (``make
LANES=N``). Every layout, timing and power figure in this manual is for two
lanes, and no other value was laid out or signed off.

Hand-off views
--------------

``make handoff`` builds the release 2.1 views of both grades, each from its
ECO database (``eco/layout/6_final.odb`` in the grade's build folder) into its
own folder, ``build/eco/handoff/`` for the 1.1 GHz grade and
``build_1250/eco/handoff/`` for the 1.25 GHz grade. ``make eco-handoff
GRADE=1250`` builds one grade's alone (``GRADE=1100``, the default, the
other), and ``make base-handoff`` builds the views of the base layouts of
release 2.0.2 into ``build/handoff/`` and ``build_1250/handoff/``. Each folder
holds a file ``release.txt`` that names the release, the layout revision, the
speed grade, the function's revision marks and the source commit, and in
release 2.1 the masks that change against the base layout, which
``scripts/compare_masks.py`` finds by comparing the two GDS files layer by
layer (``reports/masks.txt``). That comparison fails on any change of a
device layer, V0, M8 or above, or of a cell's placement. ``make handoff`` also
traces the scan description on that database (``make scan-description``) and
holds it to the chain listing of the clock tree stage, and it runs the
abstract check, the router's pin access to the abstract, ``make pin-check``
and the timing of the written constraints. The SVF file of the BIST sequence is copied
into each folder as ``nickeline_rc_bist.svf``. In release 2.1 it is the file
that the patched generator writes, which checks the IDCODE 0x54E52001, so it
fails on a part of an earlier release; ``tests/cases/bist/bist.svf`` of the
sources is that of release 2.0.2 (0x44E52001). The views of releases 1.1 to 1.3 are built from
their tags, release 1.3's by ``make eco13-handoff`` at the tag
``release-1.3``.

========================================= ================================ ===========================
view                                      file                             corners and modes
========================================= ================================ ===========================
GDS, the SRAM macros as empty boxes       ``nickeline_rc.gds``             --
netlist without fill, decap and tap cells ``nickeline_rc.v``               --
abstract LEF                              ``nickeline_rc.lef``             --
Liberty timing model                      ``nickeline_rc_MODE_CORNER``     SS and FF, func and shift
                                          ``.lib``
SPEF                                      ``nickeline_rc_max.spef``,       max RC, min RC
                                          ``nickeline_rc_min.spef``
SDC, each written to read alone           ``nickeline_rc_MODE_CORNER``     SS and FF, func, shift,
                                          ``.sdc``                         capture and bist
scan description, the grade's own         ``nickeline_rc_scan.def``        --
scan cells of each chain, in order        ``nickeline_rc_scan_cells.csv``  --
BIST test sequence (SVF), both grades     ``nickeline_rc_bist.svf``        --
layout revision and speed grade           ``release.txt``                  --
========================================= ================================ ===========================

The views of each grade are timed with that grade's constraints, so the chip
must read the Liberty models and SDC files of the grade that it holds. SS is
the slow corner (0.63 V) and FF the fast one. The kit has one set of
extraction rules, so the max and min RC files are extracted with the same
rules and carry the same values (identical files in run 046). Sign-off's SS
and FF parasitics of run 044 are identical files for the same reason. The
corners of the views therefore differ in the cells alone, and no RC spread is
modelled. The Liberty models are timed from ideal inputs, without the driving
cell of the constraints.

Estimates and unchecked items
-----------------------------

The following rest on estimates or were not checked, in the sign-off of each
grade or in the measurements of this manual.

* The SRAM macros have a typical Liberty view only, which is read at both
  corners with twice the derate of the cells (10% against 5%). Every path,
  power and drop figure that touches a macro is therefore an estimate, and
  the macros take 40.73 of the 53.22 mW behind the drop figures of run 044
  (45.40 of 60.05 mW in the 1.25 GHz grade, run 050).
* The kit has no GDS of the SRAM macros, so they stand in the block's GDS as
  empty boxes. The chip must merge the SRAM GDS at the macro positions of
  *Floorplan and clocking*, section Macros. DRC and LVS of the merged macros
  were not run.
* The kit has no antenna rules, so antennas were not checked, inside the
  block or on the chip's wires to its pins.
* LVS traced the metal and vias of the GDS to the cells' pins and extracted no
  device. The macros were taken as their LEF pins.
* The DRC deck of the whole run ran on 76 of the die's 378 windows in run
  044, and 92,215 markers in 13 rules that the kit's own blocks also break
  were not judged. The further draws on that layout, and the windows that no
  draw checked, are given in run 045 (187 of 378 windows checked). In the
  1.25 GHz grade's sign-off (run 050) the deck ran on 76 of the 378 windows,
  and 92,563 markers in 13 rules were not judged.
* 109 of 36,015 compare points of the RTL check rest on random simulation in
  run 044 (111 of 36,015 in run 050), and equivalence was
  checked with ``scan_en`` and ``scan_mode`` at 0 and without ``scan_out``.
* The drop is static and holds for the bump pattern above. The clock
  arrivals were measured under the functional constraints only, with one set
  of parasitics for both corners.
* The abstract was tried with the router's pin access alone, on an empty die.
  No chip has routed to the block, and the access from above the pins was not
  judged.
* The 1.25 GHz grade is signed off with the bench at its clock open (run
  050). Four of the twelve testbench runs fail at 795 ps on a race in the
  locked testbench, which compares a STATUS read with its model at the
  acknowledge, some 38 ns after the core served it, and one of them also
  misses its cover of release writes. Gate simulation of those runs,
  coverage and the mutant draw are open with them. At 909 ps the same RTL
  and testbench pass all of these (run 044).
* The spare and revision cells have not yet served a revision. The ECO
  stages of the flow add cells and cannot make a metal-only change
  (*Floorplan and clocking*, section Spare cells).
