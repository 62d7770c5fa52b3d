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
that they serve. The placement stage moves a unit group that has no cell of
its unit within 10 um after global placement, which in release 2.3 applies to
the TAP's group in both grades (*Floorplan and clocking*, section Spare
cells).

Release 2.3 is a full-layer revision of both grades, layout revisions 2.3 and
2.3-1250. Each is synthesized, placed, clocked and routed anew from the RTL.
The RTL has the function of release 2.2 with a mend in the sequencer and the
accumulator, so that a frame whose frame-end block is taken during a restart
or the clear after it is drained and planned (*Nickeline-RC specification*,
section Frame phases, and *Design review*, DR-42). The outline, keep-out,
pins, macro placement, power grid and grid spare groups are those of release
2.2. The sources hold the RTL as it stands, and the build applies no patches
to it. Each layout holds 45 groups of spare cells and twelve revision bits,
each a pair of tie cells, so that a later revision can change the logic and
the revision marks in the metal layers alone. The ports and registers are
specified in *Nickeline-RC interface*, and the test logic in *Nickeline-RC
test*.

Every figure below names the run or the measurement that made it. The figures
of both grades are measured on the final layouts of the trial sign-off of
release 2.3 (run 071), with the parasitics of that sign-off, and on the
hand-off views written from those layouts. The release run (run 072) rebuilds
the same layouts in a clean checkout of the tag ``release-2.3``.
``scripts/integration_figures.py`` prints every layout figure of these notes
from one grade's build folder, which must hold the results of ``make
signoff``, ``make handoff``, ``make clock-arrivals``, ``make tester-hold`` and
``make paths`` with sign-off's parasitics. It fails when a report or a figure
is missing or a line cannot be read::

    python3 scripts/integration_figures.py build
    python3 scripts/integration_figures.py build_1250 --name nickeline_rc_1250

Speed grades
------------

========================== ============================== ===================================
item                       1.1 GHz grade                     1.25 GHz grade
========================== ============================== ===================================
``clk`` period             909 ps                         800 ps
layout revision            2.3                            2.3-1250
sign-off                   run 071                        run 071
release run                run 072                        run 072
constraints                ``constraints/``               ``constraints/1250/``
sign-off configuration     ``signoff/nickeline_rc.toml``  ``signoff/nickeline_rc_1250.toml``
build folder               ``build/``                     ``build_1250/``
hand-off views             ``build/handoff/``             ``build_1250/handoff/``
========================== ============================== ===================================

The revision marks name the function, which the grades share, so both grades
read the same marks (see Release 2.3 and Parameters). The chip identifies the
grade that it fits from ``release.txt`` in the hand-off, which names the
release, the layout revision and the speed grade.

The scan chains are stitched by placement, so they differ between the grades,
and the chip must give its pattern tool the scan description of the grade
that it holds (see Test-mode hook-up). The BIST test sequence is the same file
in both grades.

Release 2.3
-----------

For the chip, release 2.3 changes the following against release 2.2 in both
grades.

* The ID register reads 0x4E520203 and the IDCODE is 0x74E52001 (version
  field 0x7).
* The BIST SVF of the hand-off checks the IDCODE 0x74E52001, so the test
  program must take release 2.3's file.
* Every mask layer changes, so the chip takes a full new mask set of the
  block.
* The scan chains are stitched on the new placements, and their members and
  order differ from those of release 2.2. Chain 0 gains a flip-flop, which
  brings each grade to 11,713 scan flip-flops (11,712 in release 2.2). Its
  length is odd, so it returns the complement of what it is given
  (*Nickeline-RC test*, section Scan), and the pattern tool pads it by one
  leading bit instead of two. The pattern tool must take the scan
  description of the release 2.3 hand-off of the grade (see Test-mode
  hook-up).
* The clock arrivals and the tester rules move as the table gives.

The chip has balanced its trees to the mean arrivals of release 2.1, which
release 2.2 kept within 5 ps, and its tester program holds the functional
inputs to release 2.2's tester rules. The table gives the mean clock
arrivals at all registers of each clock (``make clock-arrivals``) and the
tester rules (``make tester-hold``) on the final layouts of run 071, with the
parasitics of their sign-off, against the same measurements on the layouts of
release 2.2 (run 065), in ps:

=========================== ======= ======= ======= ========== ========== =======
figure                      1.1 GHz 1.1 GHz change  1.25 GHz   1.25 GHz   change
                            2.2     2.3             2.2-1250   2.3-1250
=========================== ======= ======= ======= ========== ========== =======
``clk`` mean at SS          210.8   208.8   -2.0    211.7      202.9      -8.8
``clk`` mean at FF          137.5   135.0   -2.5    138.2      131.9      -6.3
``reg_clk`` mean at SS      221.0   216.1   -4.9    219.7      221.2      +1.5
``reg_clk`` mean at FF      117.0   116.2   -0.8    116.7      118.2      +1.5
``tck`` mean at SS          199.5   196.0   -3.5    200.6      197.4      -3.2
``tck`` mean at FF          123.7   120.1   -3.6    127.2      123.1      -4.1
tester rule, sample group   238.1   239.6   +1.5    248.3      234.5      -13.8
tester rule, encoder group  237.9   227.1   -10.8   234.7      218.5      -16.2
tester rule, register group 246.4   241.2   -5.2    246.0      246.8      +0.8
=========================== ======= ======= ======= ========== ========== =======

Against release 2.1, to which the chip has balanced, two means move by more
than 5 ps (*Design review*, DR-21). In the 1.1 GHz grade the ``tck`` mean at
FF comes 6.1 ps earlier, at 120.1 ps against 126.2 ps, and a chip that takes
this grade must rebalance its trees to it, although the TAP ports are timed
at the pins. In the 1.25 GHz grade the ``clk`` mean at SS comes 5.9 ps
earlier, at 202.9 ps against 208.8 ps, and a chip that takes this grade must
rebalance the registers that it clocks from ``clk`` on the sample and encoder
ports to it (see Balancing). Every other mean of both grades stays within
5 ps of release 2.1's, which section Release 2.2 gives.

Against release 2.2 the ``clk`` mean of the 1.25 GHz grade moves by more than
5 ps at both corners, so a chip balanced to release 2.2's means must
rebalance the same registers to the new means at SS and FF. Every other mean
of both grades stays within 5 ps of release 2.2's, and the largest of these
moves is that of the ``reg_clk`` mean at SS in the 1.1 GHz grade. A chip
balanced to release 2.2's means therefore keeps its trees in the 1.1 GHz
grade.

Every tester rule moves, and two come later, the sample group's rule in the
1.1 GHz grade and the register group's rule in the 1.25 GHz grade. A tester
program for the 1.1 GHz grade must therefore hold the sample inputs
(``smp_*``) until 239.6 ps after the ``clk`` edge at the block's pin, and one
for the 1.25 GHz grade must hold the register inputs (``reg_req``,
``reg_we``, ``reg_addr``, ``reg_wdata``) until 246.8 ps after the
``reg_clk`` edge at the block's pin. The other four rules come earlier, and a
program that keeps release 2.2's times for them still meets them, because a
rule is the earliest instant at which an input may change. A program written
for both grades of release 2.2 held the register inputs until 246.4 ps and
must now hold them until 246.8 ps, while its sample and encoder times (248.3
and 237.9 ps) still meet the rules. Each rule follows the latest register of
its group (see Functional ports in the scan modes).

Release 2.2
-----------

For the chip, release 2.2 changed the following against release 2.1 in both
grades.

* The ID register read 0x4E520202 and the IDCODE was 0x64E52001 (version
  field 0x6).
* The BIST SVF of the hand-off checked the IDCODE 0x64E52001, so the test
  program had to take release 2.2's file.
* Every mask layer changed, so the chip took a full new mask set of the
  block.
* The scan chains were stitched on the new placements, and their members and
  order differed from those of release 2.1. The pattern tool had to take the
  scan description of the release 2.2 hand-off of the grade.
* The clock arrivals and the tester rules moved as the table gives.

The chip had balanced its trees to the mean arrivals of release 2.1, which
kept the trees of the release 2.0.1 layouts, and its tester program held the
functional inputs to release 2.1's tester rules. The table gives the mean
clock arrivals at all registers of each clock (``make clock-arrivals``) and
the tester rules (``make tester-hold``) on the final layouts of run 065, with
the parasitics of their sign-off, against the same measurements on the
layouts of release 2.1 (runs 044 and 050), in ps:

=========================== ======= ======= ======= ========== ========== =======
figure                      1.1 GHz 1.1 GHz change  1.25 GHz   1.25 GHz   change
                            2.1     2.2             2.1-1250   2.2-1250
=========================== ======= ======= ======= ========== ========== =======
``clk`` mean at SS          205.9   210.8   +4.9    208.8      211.7      +2.9
``clk`` mean at FF          133.4   137.5   +4.1    136.5      138.2      +1.7
``reg_clk`` mean at SS      218.5   221.0   +2.5    220.6      219.7      -0.9
``reg_clk`` mean at FF      116.2   117.0   +0.8    118.9      116.7      -2.2
``tck`` mean at SS          198.6   199.5   +0.9    201.9      200.6      -1.3
``tck`` mean at FF          126.2   123.7   -2.5    128.0      127.2      -0.8
tester rule, sample group   234.2   238.1   +3.9    241.9      248.3      +6.4
tester rule, encoder group  236.1   237.9   +1.8    226.2      234.7      +8.5
tester rule, register group 245.0   246.4   +1.4    244.7      246.0      +1.3
=========================== ======= ======= ======= ========== ========== =======

Every mean of both grades stayed within 5 ps of release 2.1's, so a chip
balanced to release 2.1 kept its trees. The largest move was that of the
``clk`` mean at SS in the 1.1 GHz grade, 4.9 ps later.

Two figures moved by more than 5 ps, both in the 1.25 GHz grade. The sample
group's tester rule came 6.4 ps later, at 248.3 ps, and the encoder group's
8.5 ps later, at 234.7 ps. A tester program for release 2.2 parts of that
grade must hold the sample inputs (``smp_*``) until 248.3 ps and the encoder
inputs (``qp_*``, ``bits_*``) until 234.7 ps after the ``clk`` edge at the
block's pin.

Outline
-------

The block is a rectangle with its origin at the lower left corner. The core
starts 1.08 um inside the die on every side.

================================ ================================ ================================
quantity                         1.1 GHz (run 071)                1.25 GHz (run 071)
================================ ================================ ================================
die                              134.46 x 268.92 um (36,159 um2)  134.46 x 268.92 um (36,159 um2)
core                             132.30 x 266.76 um               132.30 x 266.76 um
standard cells placed (fill,     40,216                           41,849
decap, taps left out)
spare cells among them           675 in 45 groups                 675 in 45 groups
revision cells among them        24 (12 bits)                     24 (12 bits)
SRAM macros                      11                               11
signal wiring                    M1 to M7, wires on M2 to M7      M1 to M7, wires on M2 to M7
supply straps of the block       M1, M2 and M5 to M9              M1, M2 and M5 to M9
pin layers                       M4 and M6 (west and east),       M4 and M6 (west and east),
                                 M5 and M7 (south)                M5 and M7 (south)
utilization at the floorplan     50.18%                           50.51%
utilization after routing        54.53%                           55.01%
================================ ================================ ================================

The die is the outline fixed at the RTL freeze. The utilization at the
floorplan is that of the synthesized netlist with the macros (floorplan
report), against the 53.0% that sized the outline. The utilization after
routing counts the cells, taps and macros.

The pins lie on three edges, and the north edge has none. Every pin of both
grades is placed from the interface table of release 1.3
(``doc/data/pin_table_release_1_3.csv``), so each pin keeps the layer, shape
and position that it had in release 1.3. ``make pin-check``, which ``make
signoff`` and ``make handoff`` run, compares the pins, keep-out layers and
outline of a grade's abstract with the table and fails on any difference. On
the abstract of each grade (run 071) it compared 432 rows and found none
that differ. The spans below are those of the pin centres in each abstract.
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
figure in the square                   1.1 GHz (run 071 DEF and        1.25 GHz (run 071 DEF and
                                       hand-off LEF)                   hand-off LEF)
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
                   (run 071)     (run 071)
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
                                      ``make         (run 071)        (run 071)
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
drawn metal left open    none         264 pieces,    231 pieces, all  224 pieces, all
                                      all pins' own  pins' own wire   pins' own wire
                                      wire in the    in the           in the
                                      clearance      clearance        clearance
======================== ============ ============== ================ ================

Note that the router's pin access accepts an obstruction that lies on the pin
itself. It found access points for 370 of the 380 covered pins of release 1.0,
so a covered pin is found by the check of the abstract rather than by the
access run.

Supplies
--------

The block has one supply, VDD with its ground VSS, at 0.63 V at the SS
corner. The chip feeds it from bumps on the M9 straps, which are the only
supply pins in the LEF. Both grades have the same grid, and their final DEFs
(run 071) give the same straps:

===== ========== ========== ====================== ====================== ============================
layer direction  width (um) VDD centres (um)       VSS centres (um)       ends (um)
===== ========== ========== ====================== ====================== ============================
M9    vertical   1.9        x = 6.08 + 6 k,        x = 3.08 + 6 k,        y = 1.07 to 267.85 (VDD) or
                            k = 0 to 21            k = 0 to 21            268.03 (VSS)
M8    horizontal 1.9        y = 6.08 + 6 k,        y = 3.08 + 6 k,        x = 5.13 (VDD) or 1.81 (VSS)
                            k = 0 to 43            k = 0 to 44            to 133.03 (VDD) or 130.35
                                                                          (VSS)
===== ========== ========== ====================== ====================== ============================

VDD and VSS straps alternate 3 um apart, which leaves 1.1 um between
neighbours. The grid below M8 is described in *Floorplan and clocking*,
section Power grid and bumps.

Bumps
~~~~~

The drop figures assume one bump pattern, and they hold for that pattern
alone. The bumps form an array of 3 x 6 at a 50 um pitch, centred on the die,
with the first bump at (17.23, 9.46) um in the bump report of the power stage
of both grades (run 071). Bump (column, row) is VDD when column + row is even
and VSS otherwise, so the nets alternate in both directions. Each bump is a 16
um pad, modelled by one feed point at every crossing of an M9 and an M8 strap
of its own net under the pad. That gives 64 feed points a rail in both grades
(run 071), which each grade's sign-off configuration lists in its table
``[power.sources]``. A chip whose bumps over the block differ in pitch,
position or net order must have the drop computed again with its own feed
points.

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
VDD    1.1 GHz   53.56 mW        4.71 mV      0.75%      5.89 mV, 0.93%
                 (40.73 mW)
VSS    1.1 GHz   53.56 mW        4.67 mV      0.74%      5.84 mV, 0.93%
                 (40.73 mW)
VDD    1.25 GHz  60.27 mW        5.31 mV      0.84%      6.64 mV, 1.05%
                 (45.40 mW)
VSS    1.25 GHz  60.27 mW        5.23 mV      0.83%      6.54 mV, 1.04%
                 (45.40 mW)
====== ========= =============== ============ ========== ===========================

The figures are those of the sign-off of each grade in run 071. The 1.25 GHz
grade's workload runs ``clk`` at 795 ps (*Power and static drop*, section
1.25 GHz grade).

The specification allows 3% of the supply (18.9 mV) on each rail at 1.25
times the workload's power. That limit covers the whole path from the bump to
the cells, and the drops of the chip and of the block add, so the two levels
share it. Sign-off held the block alone to the whole limit (2.4% at the
workload's power). The block's own share and what remains for the chip are:

====== ========= ================ ============ ==================================
rail   grade     block at 1.25 x  share of 3%  left for the chip at 1.25 x
====== ========= ================ ============ ==================================
VDD    1.1 GHz   0.93%            31%          2.07% (13.0 mV)
VSS    1.1 GHz   0.93%            31%          2.07% (13.1 mV)
VDD    1.25 GHz  1.05%            35%          1.95% (12.3 mV)
VSS    1.25 GHz  1.04%            35%          1.96% (12.4 mV)
====== ========= ================ ============ ==================================

A chip that takes either grade must leave the smaller of the two remainders.
The chip's part is the drop from its supply to the block's feed points, that
is, through the package, the bumps and whatever lies between the pads and the
M9 straps. In run 071 the worst points of the block lie among the CTU banks
in the north-west of the core. In both grades they are clock cells of the
SRAM macros, at (19.44, 266.49) um on VDD and (19.44, 220.86) um on VSS.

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

In shift and capture the three pins are driven together as one 100 MHz tester
clock in both grades. The scan-mode crossings between the domains carry a hold
check, so the ``reg_clk`` and ``tck`` trees are kept close to the core tree's
mean arrival at SS. The chip must deliver the three edges to the pins together
in these modes. Any skew between the pins adds to the crossings' hold, and the
worst hold slack of the scan modes at FF is +10.4 ps in the 1.1 GHz
grade and +10.7 ps in the 1.25 GHz grade (sign-off of run 071).

The 1.1 GHz grade's trees are built to targets at SS taken from the trees of
release 1.3, and those of the 1.25 GHz grade to the mean arrivals of release
2.0.1's 1.1 GHz layout (run 044) at SS and at FF, so that the chip can balance
its own trees for either grade (*Floorplan and clocking*, section Clocks).
Where a tree falls short of its target, delay cells stand between the clock
pin and the tree's root buffer. The final layouts of run 071 hold these:

=========== ======================================== ========================================
clock       1.1 GHz                                  1.25 GHz
=========== ======================================== ========================================
``clk``     no delay cell, root BUFx16f (SLVT)       no delay cell, root BUFx16f (SLVT)
``reg_clk`` four delay cells, an HB1xp67 and three   four delay cells, an HB1xp67 and two
            BUFx4 (RVT), root BUFx24 (SLVT)          BUFx4 (RVT) and a BUFx2 (LVT), root
                                                     BUFx24 (SLVT)
``tck``     three delay cells, an HB1xp67 and a      two delay cells, an HB1xp67 and a
            BUFx4 (RVT) and a BUFx2 (SLVT), root     BUFx4 (RVT), root BUFx24 (SLVT)
            BUFx16f (SLVT)
=========== ======================================== ========================================

Insertion delay
~~~~~~~~~~~~~~~

The tables give the arrival of the active clock edge at the register clock
pins, measured from the block's clock pin, in ps. A port register is one that
an input port reaches without passing another register, or one that reaches
an output port in the same way. The figures are midway between the early and
the late arrival, so they carry no derate, and the spread is the maximum less
the minimum.

The 1.1 GHz grade, on its final layout (run 071):

=========== =========== ========= ======================== ========================
group       clock       registers SS min, mean, max        FF min, mean, max
                                  (spread)                 (spread)
=========== =========== ========= ======================== ========================
sample      ``clk``     178       200.7, 206.7, 212.0      132.7, 137.6, 141.9
                                  (11.3)                   (9.3)
encoder     ``clk``     66        201.2, 202.3, 203.8      133.6, 134.8, 136.2
                                  (2.6)                    (2.5)
register    ``reg_clk`` 77        215.4, 216.1, 216.9      115.2, 116.2, 117.0
                                  (1.6)                    (1.8)
TAP         ``tck``     16        195.3, 197.1, 206.3      119.4, 120.3, 122.9
                                  (10.9)                   (3.5)
scan        ``clk``     47        200.0, 209.7, 223.3      128.5, 135.9, 143.6
                                  (23.3)                   (15.1)
scan        ``tck``     1         205.3                    122.1
all         ``clk``     11,571    189.6, 208.8, 229.1      121.0, 135.0, 161.7
                                  (39.5)                   (40.7)
all         ``reg_clk`` 86        215.4, 216.1, 216.9      115.2, 116.2, 117.0
                                  (1.6)                    (1.9)
all         ``tck``     56        195.1, 196.0, 206.3      119.3, 120.1, 122.9
                                  (11.2)                   (3.6)
=========== =========== ========= ======================== ========================

The 1.25 GHz grade, on its final layout (run 071):

=========== =========== ========= ======================== ========================
group       clock       registers SS min, mean, max        FF min, mean, max
                                  (spread)                 (spread)
=========== =========== ========= ======================== ========================
sample      ``clk``     178       192.2, 203.3, 207.3      128.9, 136.4, 138.1
                                  (15.0)                   (9.2)
encoder     ``clk``     66        191.9, 192.9, 197.6      130.5, 134.3, 135.4
                                  (5.7)                    (4.9)
register    ``reg_clk`` 77        219.8, 221.3, 222.1      116.5, 118.2, 119.2
                                  (2.4)                    (2.6)
TAP         ``tck``     16        196.3, 198.0, 206.5      122.1, 122.8, 125.3
                                  (10.2)                   (3.3)
scan        ``clk``     47        188.5, 201.8, 211.6      119.7, 131.6, 138.9
                                  (23.1)                   (19.2)
scan        ``tck``     1         206.5                    125.3
all         ``clk``     11,570    183.3, 202.9, 219.6      115.8, 131.9, 148.9
                                  (36.3)                   (33.2)
all         ``reg_clk`` 87        219.7, 221.2, 222.1      116.4, 118.2, 119.2
                                  (2.5)                    (2.7)
all         ``tck``     56        196.3, 197.4, 206.5      122.1, 123.1, 125.3
                                  (10.2)                   (3.3)
=========== =========== ========= ======================== ========================

The figures are measured on each grade's final database with the SS and FF
parasitics that its sign-off extracted, under the functional constraints, by
``make clock-arrivals`` (one corner a run of the layout tool). The SRAM
macros are no registers here. They are clocked through taps of their own,
ahead of their wrapper registers. The spare flip-flops are counted with the
registers of their clocks. The scan row on ``tck`` is the head of chain 0, the
``tdo_en`` flip-flop. The two flip-flops that drive ``tdo`` and ``tdo_en``
take the falling edge of ``tck``, and their figures are counted from that
edge. The means against those of releases 2.2 and 2.1 are given in section
Release 2.3.

Sign-off's own mean arrivals agree with these within 0.5 ps, and they are the
same in all four modes. In run 071 they are ``clk`` 208.9 and 135.0 ps,
``reg_clk`` 216.4 and 116.2 ps and ``tck`` 196.1 and 120.1 ps in the 1.1 GHz
grade, and ``clk`` 202.9 and 131.9 ps, ``reg_clk`` 221.3 and 118.2 ps and
``tck`` 197.5 and 123.1 ps in the 1.25 GHz grade, at SS and FF. Sign-off's
core skew, its own measure, is 40.6 ps and 36.2 ps.

Balancing
~~~~~~~~~

For the sample, encoder and register ports the chip should clock its own
registers on these interfaces at the block's mean arrival, which is the
instant that the port budgets count from in every mode, the scan modes
included (see Port timing). In the 1.1 GHz grade that is the chip's delay to
the block's clock pin plus 208.8 ps at SS and 135.0 ps at FF for ``clk``, and
plus 216.1 ps and 116.2 ps for ``reg_clk``. In the 1.25 GHz grade it is the
clock pin plus 202.9 ps at SS and 131.9 ps at FF for ``clk``, and plus 221.2
ps and 118.2 ps for ``reg_clk`` (``make clock-arrivals``, run 071). A chip
that takes either grade balances to one of them and must allow for the
difference between the two at each port, for setup as well as hold. The
block's port registers stand within the spread above around that instant, and
the block's own timing already covers them. The TAP and scan ports are timed
at the pins, so their registers need no balancing against the block's trees.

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
its registers later than the FF figures of the insertion tables. ``make
tester-hold`` derives that instant, the tester rule, from the late arrival at
each group's register clock pins and times capture at SS with every input of
the group changing at that instant against the pin. It fails if any input
then misses hold. The rule takes the late arrival, with the 5% derate that
the timer applies to hold checks, so it lies above the midway maxima of the
insertion tables. The last column gives the same measurement with the inputs
changing at the FF mean of release 1.3 (131.3 ps on ``clk``, 121.5 ps on
``reg_clk``). The final layouts of run 071 with the SS parasitics of their
sign-off give:

=========== =========== ======== ============ ============ ============ ============
group       clock       grade    latest       earliest     hold at SS   hold at SS
                                 register     change (the  with a       with a
                                 clock at SS  rule)        change at    change at
                                 (late)                    the rule     the FF mean
=========== =========== ======== ============ ============ ============ ============
sample      ``clk``     1.1 GHz  231.6 ps     239.6 ps     +114.5 ps    +6.2 ps
encoder     ``clk``     1.1 GHz  219.1 ps     227.1 ps     +105.3 ps    +9.5 ps
register    ``reg_clk`` 1.1 GHz  233.2 ps     241.2 ps     +83.4 ps     -36.3 ps
sample      ``clk``     1.25 GHz 226.5 ps     234.5 ps     +122.7 ps    +19.5 ps
encoder     ``clk``     1.25 GHz 210.5 ps     218.5 ps     +130.1 ps    +43.0 ps
register    ``reg_clk`` 1.25 GHz 238.8 ps     246.8 ps     +75.7 ps     -49.6 ps
=========== =========== ======== ============ ============ ============ ============

The rule is the earliest instant at which an input may change, so a tester
program that holds the inputs longer still meets it. A program written for
both grades holds each input until the later of the two rules, 239.6 ps for
the sample group, 227.1 ps for the encoder group and 246.8 ps for the
register group. The rules against those of release 2.2 are given in section
Release 2.3.

The FF mean arrival is too early for this. With the inputs changing at the FF
mean of release 1.3 the register port misses hold at SS in both grades,
while the other groups keep a positive margin (last column of the table). An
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
+27.1 and +48.5 ps of hold at FF in both scan modes in the 1.1 GHz grade and
between +31.6 and +49.6 ps in the 1.25 GHz grade (``make paths`` on the
layouts of run 071 with the parasitics of their sign-off).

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
driven whenever ``reg_clk`` runs, power-up included, because since release 1.3
the request pipeline has no reset and samples it at every edge. A request that
the host holds high through ``reg_rst_n`` is served once since release 1.3.
Releases 1.1 and 1.2 serve it again 9 ``reg_clk`` edges after the reset ends,
so a host of those releases must drop ``reg_req`` at ``reg_rst_n``. The TAP
has no TRST pin and powers up in an arbitrary state, so the chip resets it
with TMS high at five rising ``tck`` edges before it first uses the TAP.
``tdo_en`` is known only from the falling edge after that. The walk to
Test-Logic-Reset can start a BIST run (*Nickeline-RC test*, section TMS
reset), so at power-up the chip holds ``rst_n`` low from before the first TMS
reset until after its fifth ``tck`` edge. The history flip-flop of the BIST
start then takes the level during the reset and starts no run.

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
final netlist. In run 071 they give:

=================================== ======================== ========================
figure                              1.1 GHz                  1.25 GHz
=================================== ======================== ========================
chains                              24                       24
flip-flops, spare ones among them   11,713 and 45            11,713 and 45
flip-flops of chain 0               489                      489
flip-flops of each other chain      488                      488
lockup latches on chain 0           2                        2
falling-edge flip-flops on chain 0  2, at positions 0 and 32 2, at positions 0 and 32
latency of chain 0                  487 shift cycles         487 shift cycles
latency of the other chains         488 shift cycles         488 shift cycles
``scan_out`` against ``scan_in``    inverted on chain 0,     inverted on chain 0,
                                    true on the others       true on the others
=================================== ======================== ========================

A complete load or unload takes as many shift cycles as the longest latency,
488 in both grades, and the pattern tool pads chain 0 by one leading bit up
to it. A falling-edge flip-flop whose input changes on the rising edge hands
the bit on within the same cycle and adds no cycle of latency. Chain 0 has two
such flip-flops, ``tdo_en`` at its head and ``tdo`` at position 32, so it
returns a bit two cycles earlier than its length. It opens with the ``tck``
and ``reg_clk`` flip-flops and changes clock twice through lockup latches. The
parity of each chain is in *Nickeline-RC test*, section Scan.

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
IDCODE). Their defaults give the IDCODE 0x74E52001 in release 2.3, 0x64E52001
in release 2.2, 0x54E52001 in release 2.1 and 0x44E52001 in releases 2.0 to
2.0.2 (0x34E52001 in release 1.3, 0x24E52001 in release 1.2 and 0x14E52001 in
release 1.1).

=========================== ======== ============ ============================================
parameter                   bits     default      field
=========================== ======== ============ ============================================
``IDCODE_VERSION``          4        0x7          version, IDCODE bits 31:28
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
hand-off netlists of both grades (run 071) tie the version to 0x7 and the
minor revision of the ID register to 0x03.

The ID register of the register port is not a parameter. It reads 0x4E520203
in release 2.3, 0x4E520202 in release 2.2, 0x4E520201 in release 2.1 and
0x4E520200 in releases 2.0 to 2.0.2 (0x4E520103 in release 1.3, 0x4E520102 in
release 1.2 and 0x4E520100 in release 1.1). Its low byte, the minor revision,
is held in eight revision cells that a metal-only revision can change in the
same way, and the rest of the word changes only with a full mask set.

``LANES`` sets the number of measuring lanes, and its default is 2. Each lane
takes one 8 x 8 block every 16 cycles, which is 4 samples a cycle, or 4.4
Gsample/s at 1.1 GHz and 5.0 Gsample/s at 1.25 GHz. The specification asks for
3.98 Gsample/s. With two lanes the workload run of the testbench measured
8.807 Gsample/s in the sign-off of the 1.1 GHz grade and 10.069 Gsample/s in
that of the 1.25 GHz grade, whose testbench runs ``clk`` at 795 ps (run 071).
The Makefile passes the value to synthesis (``make LANES=N``). Every layout,
timing and power figure in this manual is for two lanes, and no other value
was laid out or signed off.

Hand-off views
--------------

``make handoff`` builds the views of both grades, each from its final
database (``layout/6_final.odb`` in the grade's build folder) into its own
folder, ``build/handoff/`` for the 1.1 GHz grade and ``build_1250/handoff/``
for the 1.25 GHz grade. ``make grade-handoff GRADE=1250`` builds one grade's
alone (``GRADE=1100``, the default, the other). Each folder holds a file
``release.txt`` that names the release, the layout revision, the speed grade,
the function's revision marks and the source commit. ``make handoff`` also
traces the scan description on the final database (``make
scan-description``) and holds it to the chain listing of the clock tree
stage, and it runs the abstract check, the router's pin access to the
abstract, ``make pin-check`` and the timing of the written constraints. The
SVF file of the BIST sequence, ``tests/cases/bist/bist.svf`` of the sources,
is copied into each folder as ``nickeline_rc_bist.svf``. It checks the IDCODE
0x74E52001, so it fails on a part of an earlier release. The views of earlier
releases are built from their tags, those of release 2.2 at the tag
``release-2.2`` (commit 68862bd).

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
rules and carry the same values (identical files in both grades' hand-offs,
run 071). Sign-off's SS and FF parasitics are identical files for the same
reason. The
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
  the macros take 40.73 of the 53.56 mW behind the drop figures of the 1.1 GHz
  grade and 45.40 of the 60.27 mW in the 1.25 GHz grade (run 071).
* The kit has no GDS of the SRAM macros, so they stand in the block's GDS as
  empty boxes. The chip must merge the SRAM GDS at the macro positions of
  *Floorplan and clocking*, section Macros. DRC and LVS of the merged macros
  were not run.
* The kit has no antenna rules, so antennas were not checked, inside the
  block or on the chip's wires to its pins.
* LVS traced the metal and vias of the GDS to the cells' pins and extracted no
  device. The macros were taken as their LEF pins.
* The DRC deck of the whole run ran on 76 of the die's 378 windows in the
  sign-off of each grade, and 92,218 markers in the 1.1 GHz grade and 91,491
  in the 1.25 GHz grade, in 13 rules that the kit's own blocks also break,
  were not judged (run 071). Four further draws found no violation and
  bring the checked windows to 175 and 174 of 378. The 203 and 204 windows
  left, which hold 3,589 and 4,605 standard cells, were not checked
  (``runs/072-drc-windows-1100.txt`` and ``-1250.txt``).
* 108 of 36,024 compare points of the RTL check rest on random simulation in
  the 1.1 GHz grade's sign-off and 109 of 36,023 in the 1.25 GHz grade's (run
  071), and equivalence was checked with ``scan_en`` and ``scan_mode`` at 0
  and without ``scan_out``.
* The drop is static and holds for the bump pattern above. The clock
  arrivals were measured under the functional constraints only, with one set
  of parasitics for both corners.
* The abstract was tried with the router's pin access alone, on an empty die.
  No chip has routed to the block, and the access from above the pins was not
  judged.
* No revision has been made in the metal layers of the release 2.3 layouts,
  and all 675 spare cells of each are free. The metal-only stage that made
  release 2.1 runs at commit cfe3b37 on the release 2.0.1 layouts alone
  (*Floorplan and clocking*, section Spare cells).
