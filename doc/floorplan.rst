Floorplan and clocking
======================

Nickeline-RC is laid out as one flat ASAP7 block on a die twice as tall as it
is wide, so that the 166.6 um plan map stands upright against the east edge.
The eleven SRAM macros stand on the north and east sides of the core with
their pin edges facing the logic that uses them. The sample stream enters on
the west edge, the encoder ports leave on the east edge below the plan map, and
the register, TAP, scan, clock and reset ports are on the south edge. The
north-east corner is kept free for the chip's process monitor.

::

            +-------+---+-------+-------+---+-------+---+------------+
            | CTU 0 |   | CTU 1 | CTU 4 |   | CTU 5 |///|  keep-out  |
            +-------+ c +-------+-------+ c +-------+---+--+---------+
            | CTU 2 |   | CTU 3 | CTU 6 |   | CTU 7 |      |         |
            +-------+---+-------+-------+---+-------+      |         |
            |                  accumulator, BIST       c   |         |
            |  lanes              +-------+---+-------+    |  plan   |
      west  |                     |region |   |region |    |  map    |  east
      smp_* |  input              |bank 0 | c |bank 1 |    |         |
            |                     +-------+---+-------+    +---------+
            |  lanes    sequencer    allocator    fitter   corrector |  qp_*
            |  register port                                         |  bits_*
            +--------------------------------------------------------+
               reg_*              clk rst_n     tck..tdo_en  scan_*
                                     south

In the sketch, c marks a channel between facing pin edges and /// a strip
without rows.

Unless another run is named, the figures in this section come from the
synthesized netlist of run 013 (47,017 cells, 11,666 flip-flops) at the
default of two lanes. The floorplan script derives every position from the
netlist and the macros, so a new netlist moves them by the same rules. The
die and the pins are the exceptions, as the sections Die and core and Pins
state.

Both speed grades use this floorplan. The 1.25 GHz grade (layout revision
2.3-1250 in release 2.3) keeps the outline, keep-out, pins, macro placement,
power grid and 41 grid spare groups of the 1.1 GHz grade, so the chip can
place either grade in the same footprint. Its own placement puts the four unit
spare groups and the revision cells next to their logic, so these stand
elsewhere than in the 1.1 GHz grade (section Spare cells). It is synthesized,
placed, clocked and routed anew from the same RTL in its own build folder
(``build_1250/``), and its flow reads ``flow/settings.tcl`` and then
``flow/settings_1250.tcl``, which changes the setup repair, the tree targets
and the port trim (sections Clocks, Timing repair and Ports). Every other
figure and setting here is that of the 1.1 GHz grade.

Die and core
------------

Utilization is the area of the macros and of the synthesized standard cells
over the core area. It starts at 53%, and the core is sized from that
figure. Taps, scan flip-flops, spare cells, the repair and the clock tree come
on top.

================================ ================
quantity                         value
================================ ================
macro area                       11,813.9 um2
standard cells (netlist)         6,909.1 um2
core area needed at 53%          35,326 um2
core                             132.30 x 266.76 um
die                              134.46 x 268.92 um
starting utilization             53.05%
utilization after routing        58.55%
================================ ================

The core starts 1.08 um inside the die on every side, which is a whole number
of sites (0.054 um), rows (0.27 um) and M1 tracks (0.036 um). The die is 2:1
exactly when the core height is twice its width plus 2.16 um. The core width is
therefore taken in steps of 0.27 um, which keeps both sides on the site and row
grids, and the step nearest the needed area is chosen. One step moves the
utilization by about 0.4%. A netlist that sizes the core must start within 1%
of 53%, and the die aspect must lie within 0.5% of 2:1.

The die was fixed at the RTL freeze, and the outline joined the limits as a
goal of at most 36,160 um2. The floorplan settings therefore give the core
width of 132.30 um, and a later netlist keeps that die. The netlist of run 020,
without the 66 register bits that served no function (46,572 cells, 11,612
flip-flops, 6,857.9 um2 of standard cells), starts at 52.91% and ends at
58.29% after routing. Release 2.0 keeps the outline, the keep-out, the macro
placement and the power grid of release 1.1, and is placed, clocked and
routed anew.

Every later release keeps that outline, since the chip has placed it. From
release 2.0.1 synthesis gates the registers (see Clocks), and the multiplexers
that the gates replace go, so the netlist holds less logic than the 53% target
assumed. That target sized the core at the RTL freeze, and a netlist with less
logic cannot meet it in the same outline. Where the settings give a frozen
core width, the floorplan check therefore holds the core to that width, fails
a netlist that would start above 54%, and reports a start below 52%. The
netlists of release 2.3 hold 5,895.7 um2 of standard cells in the 1.1 GHz
grade and 6,011.3 um2 in the 1.25 GHz grade, which is synthesized at 800 ps.
They start at 50.18% and 50.51% (floorplan reports) and end at 54.53% and
55.01% after routing (run 071). The floorplan check counts the cells as
synthesized, before the floorplan stage merges the clock gates, so it reads a
higher start than the floorplan report.

Macros
------

Every macro keeps its long edge upright. Its pins lie on the west edge on M4,
with the read data at the south end and the address and controls at the north
end, so a macro is placed either unturned (R0) or mirrored east to west (MY),
which puts the pins on its east edge. No other orientation is allowed. Macro
origins lie on the site grid in x and on a 2.16 um grid in y, where the row
height and the M4 track pitch meet, so that every macro pin sits on an M4
track. The positions below are those of the final layouts of both grades in
release 2.3 (run 071).

====================== ================= ========= ========= ======
instance               macro             x (um)    y (um)    orient
====================== ================= ========= ========= ======
u_ctu_ram_0            fakeram_256x64      1.080   224.640   MY
u_ctu_ram_1            fakeram_256x64     33.264   224.640   R0
u_ctu_ram_2            fakeram_256x64      1.080   179.280   MY
u_ctu_ram_3            fakeram_256x64     33.264   179.280   R0
u_ctu_ram_4            fakeram_256x64     50.112   224.640   MY
u_ctu_ram_5            fakeram_256x64     82.296   224.640   R0
u_ctu_ram_6            fakeram_256x64     50.112   179.280   MY
u_ctu_ram_7            fakeram_256x64     82.296   179.280   R0
u_region_ram_0         fakeram_256x128    50.058    71.280   MY
u_region_ram_1         fakeram_256x128    82.296    71.280   R0
u_plan_ram             fakeram7_2048x39  113.022    71.280   R0
====================== ================= ========= ========= ======

The plan map is placed first. It stands flush with the east core edge, and its
top ends just below the keep-out. Its read data (south end) therefore faces
the corner where the corrector and the encoder ports are, which keeps the QP
answer path short. West of it runs a corridor of 14 um, the narrowest channel
whose rows still take taps, which holds the plan map's input and output
registers.

The eight CTU banks fill the north edge west of the keep-out in two rows of
two pin-facing pairs. The west bank of each pair is mirrored, so both pin
edges face one channel, which holds the wrappers of the four banks beside
it, and the accumulator reaches all eight banks from the band below them. The
lower row ends at the plan map corridor, and the upper row ends 5.4 um short
of the keep-out.

Banks must never abut. Where two of them touch, or stand a few nm apart, the
pin shapes and obstructions on M4 break the spacing rule, which the router
cannot repair. The lower row therefore stands one macro grid step (2.16 um)
below the upper row, rounded down to the grid, which leaves 3.36 um between
them. The east pair stands at least 0.1 um clear of the west pair (0.128 um
after snapping to the site grid). Neither gap takes rows.

The two region banks form one more pin-facing pair in the east centre, bottom
aligned with the plan map and backed onto its corridor. The accumulator's
region sums sit in their channel, and the fitter at their south end, where the
read data leaves.

Channels and blockages
----------------------

The widths follow from the macro positions of run 071.

============================== ========== =========================================
space                          width (um) use
============================== ========== =========================================
CTU bank channels (two)        15.46,     CTU wrappers, 4 macro pin edges each
                               15.46
region bank channel            15.52      region wrappers, region sums
plan map corridor              14.01      plan map wrapper
band below the CTU banks       24.0       accumulator, BIST collars
gap between the bank rows      3.36       no rows
gap between the bank pairs     0.128      no rows
strip east of u_ctu_ram_5      5.44       placement blockage, no rows
strip above the plan map       0.50       placement blockage, no rows
============================== ========== =========================================

A channel of at least 10 um separates every pair of facing pin edges. Rows
narrower than 14 um beside a macro would get no tap, so the two narrow strips
carry a placement blockage and lose their rows. Rows keep 1.08 um from the
sides of every macro and 2.16 um from its top and bottom, which also removes
the slivers between the macros and the core edges. After placement the
channels are not over-full (global routing finds no edge over capacity), so no
soft blockages are placed in them.

Keep-out
--------

The 30 x 30 um square at the north-east corner of the die, from (104.46,
238.92) to (134.46, 268.92) um, holds no cells, no rows and no routing or
supply shapes below M6. It carries a placement blockage and routing
obstructions on M1 to M5, and its rows are removed before the taps are
placed. The power grid crosses it on M6 to M9 only.

Pins
----

Every release from 2.0 on replaces release 1.3 in the chip, so every signal
pin keeps the name, layer, shape and position that it has in the release 1.3
abstract. Pins lie on M4 and M6 on the west and east edges, and on M5 and M7
on the south edge. The north edge has none. The spans are those of the pin
centres.

============== ====== ======== ============================================ ==================
group          edge   layers   ports                                        span (um)
============== ====== ======== ============================================ ==================
sample         west   M4, M6   ``smp_*``                                    y 40.40 to 110.89
encoder        east   M4, M6   ``qp_*``, ``bits_*``                         y 51.15 to 69.07
register       south  M5, M7   ``reg_*``                                    x 2.03 to 64.14
test           south  M5, M7   ``tck``, ``tms``, ``tdi``, ``tdo``,          x 71.31 to 102.25
                               ``tdo_en``, ``scan_*``
core           south  M5       ``clk``, ``rst_n``                           x 67.21, 68.22
============== ====== ======== ============================================ ==================

The floorplan places each signal pin from the interface table
``doc/data/pin_table_release_1_3.csv`` (the ``pin_table`` setting), and fails
on a port that the table lacks and on a table pin that the netlist lacks.
``scripts/pin_table.py`` wrote the table from the release 1.3 abstract, built
by ``make eco13-handoff`` at the tag ``release-1.3``, and its header names
that command and the abstract's checksum. It holds the outline, every pin
shape and the keep-out rectangle of each blocked layer. ``make pin-check``
writes the same table from the grade's abstract and compares the two with
``scripts/check_pins.py``, which fails on any difference, down to a pin moved
by one track. ``make signoff`` and ``make handoff`` run it for each grade.

Without a table the pins are placed by group, by the rules that placed them
in releases 1.0 to 1.3. The sample pins may use the west edge from 15% of the
die height up to 10 um below the CTU banks. No other pin, macro or blockage
lies in that band, so the 176-bit stream reaches the input registers without
crossing anything. The encoder ports stay below the plan map. ``clk`` is
placed at the middle of the south edge and ``rst_n`` beside it. The placer
chooses the order within each group.

Power grid and bumps
--------------------

===== ================= ============== ============== ============================
layer direction         width (um)     pitch (um)     role
===== ================= ============== ============== ============================
M1    horizontal rails  0.018          0.27 (rows)    cell supply pins
M2    horizontal rails  0.018          0.27 (rows)    doubles the M1 rails
M5    vertical          0.12           2.7 per pair   rails to M6, macro M4 pins
M6    horizontal        0.288          2.7 per pair
M7    vertical          0.544          8.0 per pair   joins M6 to M8
M8    horizontal        1.9            6.0 per pair   power only
M9    vertical          1.9            6.0 per pair   power only, bump feed
===== ================= ============== ============== ============================

The M5 and M6 straps run over the cells and over every macro, whose VDD and
VSS pins are M4 stripes across the whole macro. M6 and M8 both run east to
west, so M7 straps are needed to carry the current between them. The via
arrays from M6 to M7 use a cut pitch of 0.078 um, and those from M7 to M8 and
from M8 to M9 0.114 um, because the default arrays break the cut spacing rules
above M6. The M8 and M9 straps carry no signals, so they are made nearly as
wide as the layers allow (2 um) and keep 1.1 um apart, where straps over 1 um
wide need 1.0 um.

The bumps form an array of 3 x 6 at a 50 um pitch, centred on the die, with
the first bump at (17.23, 9.46) um (bump report of run 071). VDD and VSS
alternate in both directions, so that bump (column, row) is VDD when column +
row is even. Each bump is modelled by feed points on the grid under a 16 um
pad, one at each crossing of an M9 and an M8 strap of the bump's own net (four
to nine points a bump). The power stage writes the feed points of each rail,
and the drop analysis reads them.

The static drop was estimated on the placed layout at the slow corner (0.63 V),
with the macros at their planned 3, 5 and 6 mW and the logic at the power that
timing analysis gives for an activity of 0.2, spread over the cells by area.
The figures are estimates, since the macros have a typical view only and the
clock tree is not built yet.

============ ============ =========== ============ ===================
rail         total power  worst drop  share of     at 1.25 times the
                                      0.63 V       power
============ ============ =========== ============ ===================
VDD          65.3 mW      4.63 mV     0.73%        0.92%
VSS          65.3 mW      4.41 mV     0.70%        0.88%
============ ============ =========== ============ ===================

The specification's limit is 2.4% at the workload's power, which is 3% at 1.25
times that power. The same layout and feed points read into OpenROAD's own
analysis give a higher drop, 7.1 mV on VDD and 7.8 mV on VSS (1.13% and 1.24%),
except beside the clock gates of the two lanes, which read 18 to 24 mV. That
figure stays when the power of every standard cell is set to zero, so it does
not come from the grid's load. Before the clock tree is built each of these
gates drives the clock pins of 2,700 flip-flops directly, and the drop there
must be read again once the tree is built.

Spare cells
-----------

Release 2.0 carries spare cells, so that a later revision can patch the logic
in the metal layers alone. The spare stage (``flow/spares.tcl``, stage
2_1_spares) adds 45 groups to the netlist between the power grid and global
placement. Each group is 15 cells in one row, about 6 um wide:

=========== ===== ========================================================
cell        count use
=========== ===== ========================================================
INVx1       2     spare gates
NAND2x1     2
NOR2x1      1
AOI22x1     1
OAI22x1     1
AO22x1      1
AND3x1      1
XOR2x1      1
BUFx2       1
HB1xp67     2     hold delay cells
SDFHx1      1     scan flip-flop
TIELOx1     1     holds every spare gate input and the flip-flop's D low
=========== ===== ========================================================

No spare output is connected. The spare gates are marked do-not-touch and
every group is placed FIRM before any logic cell is placed, so no repair,
optimization or filler removes, resizes or moves them. The 675 cells are
1.68% of the cells other than fill, decap and taps in the 1.1 GHz layout of
release 2.3 and 1.61% in the 1.25 GHz layout (spare check, run 071).

41 groups stand on a grid of 5 x 9 points over the core, at a pitch of 26.46
x 29.64 um. It is the grid with the fewest points whose cells keep every row
point within 20 um of a grid point (the ``spare_reach`` setting), since half
the diagonal of a cell is 19.87 um. Four grid points over macros are dropped,
because the points around them already reach their rows. Four more groups
stand at the register front end (the centre of its ``reg_clk`` flip-flops),
the TAP, the corrector and the sequencer. The stage finds these units by a
trial global placement, which it then undoes. Each group takes the free row
stretch nearest its point.

A small unit that its nets hold loosely can settle elsewhere in the placement
stage's own global placement. That stage therefore moves a unit group that has
no cell of its unit within 10 um (the ``unit_group_reach`` setting) to the
free row stretch nearest the densest part of the unit, the unit cell with the
most unit cells within 20 um, before the chains are stitched. The group's
cells keep their order and stay fixed. The stage writes the list of spare
cells with the groups where they then stand (``reports/place/spares.csv``),
and the later stages and the spare check read that list. In release 2.3 the
stage moves the TAP's group in both grades. Before the move it stands 37.95 um
from the nearest TAP cell in the 1.1 GHz grade and 40.57 um in the 1.25 GHz
grade (``reports/place/unit_groups.txt``), and after it the spare check finds
it 0.27 and 5.64 um away (run 071).

The spare flip-flop of each group is clocked from the tree of its area's
clock, ``reg_clk`` in the register front end's group, ``tck`` in the TAP's,
and in a grid group the clock of most flip-flops within 14 um of its point in
the trial placement. In release 2.3 that is ``reg_clk`` for ``grid_02`` beside
the register front end, in the 1.25 GHz grade also for ``grid_03`` beside it,
and ``clk`` for the other grid groups (run 071). Its SE pin is on ``scan_en``,
and it is stitched into the chains like any other flip-flop (see Scan chains).

Each of the twelve revision bits (*Nickeline-RC microarchitecture*, section
Revision cells) keeps both of its tie cells. Both are marked do-not-touch
after global placement, so that no repair removes the unused one, and after
the last detailed placement of the placement stage they move together into the
free stretch of a row nearest the tie that drives the bit and are fixed there,
side by side. A bit is then changed by moving its output net to the
neighbouring cell's pin in M1 and M2.

A metal-only revision maps its patch onto the spare gates by function.
``scripts/spare_map.py`` (``make spare-map``) maps the cones of the release
1.2 and 1.3 changes (``doc/data/eco_cones.json``) onto the gates near their
registers and counts the spares that they would take (run 038). The timing
ECO stage of the flow (``make eco``) repairs with new buffers and resized
cells, so it cannot make a metal-only change.

Release 2.1 was made by the metal-only stage (``flow/eco_metal.tcl``), which
maps a patch onto the spare gates and moves revision bits, and leaves every
cell and the filler in place (run 060). It takes the new function of each
changed register from the netlist synthesized from the patched RTL, searches
forms of one or two spare gates over nets that the base already computes, and
takes the nearest free group within 40 um, the register's own unit group
first and then the grid groups. The groups of the other units are kept for
their own late fixes. Every other wire is held as a fixed shape while the
changed nets are routed. Release 2.1 used two gates in each grade, the NOR2
and AO22 of ``unit_corrector`` (1.1 GHz) and of ``grid_07`` (1.25 GHz), and
the revision bits 0 of the ID register and of the IDCODE. The stage, its
patch set and its targets (``make eco-layout``, ``make eco-signoff`` and
``make eco-handoff``) run at commit cfe3b37, the tag ``release-2.1``, on the
release 2.0.1 layouts, and are not part of the build from release 2.2 on.
In both release 2.3 layouts all 675 spare cells are free (spare check, run
071), and the revision bits carry the marks of release 2.3 as the RTL sets
them.

``make check-spares`` (``scripts/check_spares.py``), which ``make signoff``
runs for each grade, holds the final layout to the placement stage's list of
spare cells. It fails unless every group is complete and fixed where the list puts
it, every spare input is on the group's tie and no spare output drives
anything but those of a mapping table given with ``--used``, and each spare
flip-flop sits on an ungated branch of its listed clock, takes ``scan_en``
and is in a chain. It also fails on a logic cell farther than 24 um from
every group centre, on a unit group farther than 20 um from its unit, and on
a revision bit whose tie cells are not side by side or do not have exactly
one driving the bit.

Clocks
------

The core clock ``clk`` enters at the middle of the south edge. The skew among
the core's registers must stay within 80 ps in both grades. Flip-flops and
clock gates are RVT, and the clock buffers are SLVT.

The tree is built as shallow and as fast as the registers allow. Its
insertion delay sets the hold that the resets, the scan inputs and the TAP
inputs need at their pins in the scan modes, and the time for which a chip
that drives a functional port from a tester pin must hold it (see *Chip
integration*, Port timing). Every buffer stage costs 30 to 40 ps at SS in
SLVT and 35 to 60 ps in RVT, however lightly it is loaded, so the insertion
delay follows the number of stages, and the tree builder pads the ungated
branches to the depth of the gated ones.

Each unit has one clock gate in the RTL (``nrc_clock_gate`` in each lane, the
fitter, the allocator and the BIST), which clocks up to 2,738 registers. From
release 2.0.1 synthesis also gates every set of at least eight registers that
share an enable, on ``clk`` alone (see *Tools*). It writes 950 ICGx1 gates,
655 of which it puts behind a unit gate. A gate clocked by another gate would
put its registers one cell deeper than the rest of the tree (*Design review*,
DR-28), so the floorplan stage gives each such gate the unit gate's own clock
and the AND of the two enables (46 AND2 cells, one for each pair of unit gate
and enable), and moves every test enable to ``scan_en``. It then joins the
gates of one clock and enable, which leaves 86 gates, the five unit gates
among them. Both latches of a merged pair open in the same low phase of the
clock, so the merged gate passes exactly the edges at which both enables, or
``scan_en``, are high.

Before the tree is built, every gate is copied for each cluster of at most 32
of its registers within 40 um (width plus height). The clusters are cut by
halving the registers along the longer side of their box. Each copy, an ICGx5,
is placed at its cluster's centre, shares the gate's clock, enable and test
enable, and drives its registers directly. The tree is then built on the three
clock port nets alone, with a BUFx24 at the root, BUFx12, BUFx16f and BUFx24
in the tree, and sink clusters of up to 64 within 60 um. Release 2.0 copied
its five gates for clusters of 24 within 30 um as ICGx4 cells. With 78% of the
core registers behind a gate, copies of that size took 505 gates in the first
layout of release 2.0.1, and their 2 fF clock pins, four times a flip-flop's,
slowed the tree by 8 ps at SS (run 043). In release 2.3 the larger clusters
take 404 copies in the 1.1 GHz grade and 415 in the 1.25 GHz grade, and 18
and 19 of them are split in two for slew (clock tree stage reports, run 071).

============================================ ========= ========= =========
tree                                         run 009   run 011   run 013
============================================ ========= ========= =========
clock gates                                  5         5         322
buffer Vt                                    RVT       SLVT      SLVT
cells from the clk pin to a register         6 to 7    6         5
mean arrival at SS (ps)                      306.5     226.2     208.0
mean arrival at FF (ps)                      172.2     149.9     137.0
spread of arrivals at SS (ps)                26.5      23.2      31.9
============================================ ========= ========= =========

The figures are the flow's estimates at the clock tree stage, with the macro
clocks and root delays in place. The stage also reports, for every register,
the cells from the ``clk`` pin to it. In release 2.3 (run 071) it gives:

============================================ ============ ============
figure at the clock tree stage               1.1 GHz      1.25 GHz
============================================ ============ ============
registers behind five buffers, no gate       none         613
registers behind six buffers, no gate        1,965        1,950
registers behind seven buffers, no gate      599          none
registers behind four buffers and a gate     7,647        8,429
registers behind five buffers and a gate     1,204        578
registers behind six buffers and a gate      156          none
``clk`` mean arrival at SS and FF (ps)       216.0, 139.7 210.8, 137.1
``clk`` spread at SS and FF (ps)             39.6, 43.4   37.2, 37.6
cells before a ``reg_clk`` register          6            6
``reg_clk`` mean arrival at SS and FF (ps)   223.5, 119.3 223.3, 119.1
cells before a ``tck`` register              6            5
``tck`` mean arrival at SS and FF (ps)       200.6, 123.6 202.6, 127.2
============================================ ============ ============

No register is behind two gates. The cell counts include the root delay
cells, and the arrivals are those after the repair. The 1.25 GHz grade
builds its tree with the same structure, buffer cells, gate copy rules and
cluster sizes, and with no useful skew (run 048).

The macros' clock pins are taken off the core tree before it is built, because
the tree builder would otherwise put them on a separate macro tree. After the
tree is built each macro is hung on the register tree through two buffers of
its own, a BUFx8 at a tap and a BUFx12 beside its clock pin. The taps are
chosen to clock each macro 50 ps ahead of its wrapper registers at FF, which
would cover the macros' 50 ps hold time. Taps are taken from the third net
below the clock port on, and nearby nets are preferred, because a tap on the
root or trunk net adds its load to every register's clock path. The macro
clocks then cost 2.8 ps of mean arrival at SS (run 008), against 13.8 ps with
taps on the trunk (run 006). With the shallow tree no tap is early enough.
In release 2.3 the macros come 15.3 to 24.5 ps ahead of their wrappers at FF
in the 1.1 GHz grade and 10.7 to 20.6 ps ahead in the 1.25 GHz grade, except
``u_plan_ram``, which comes only 4.8 and 1.0 ps ahead (clock tree stage
reports, run 071). The functional hold repair pads the macro inputs for the
rest. With sign-off's parasitics the macros are clocked at FF at about the
same time as their wrappers. On the macro inputs that take hold cells their
clocks come 1.6 ps ahead on average in the 1.1 GHz grade and 3.2 ps behind in
the 1.25 GHz grade, or 11.5 and 6.0 ps ahead with the common path's
pessimism removed (hold record, run 071).

``reg_clk`` and ``tck`` have small trees of their own from their south-edge
pins, near the register port and the TAP. In the functional and BIST modes
their crossings into ``clk`` are bounded in the constraints. In the scan modes
the tester drives all three clocks as one, so these crossings carry a hold
check, and the two trees are kept near the core tree's mean arrival. The
crossings have no hold check in the functional modes, so this costs no
functional timing.

The chip balances its own trees to the block's mean arrivals (*Chip
integration*, section Balancing), so every tree is built to mean arrivals that
the chip already knows. In the 1.1 GHz grade each tree aims at the mean
arrival of release 1.3 at SS, and its FF mean is checked, not aimed at. The
1.25 GHz grade aims at the mean arrivals of release 2.0.1's 1.1 GHz layout
(run 044) at SS and at FF, so that a chip balanced for one grade also holds
the other. The ``clock_arrival_targets`` setting holds the targets, and
``clock_arrival_corners`` the corners aimed at.

Where a tree falls short, delay cells are put between its clock port and its
root buffer. Each step tries every cell of the ``root_delay_cells`` setting
(BUFx4 and BUFx2 in RVT and LVT, BUFx2 in SLVT, and HB1xp67) added at the
port, and every change of size of a cell already added or of the root
buffer. When none of these brings the tree nearer, it tries a new cell
together with one change of size. The step keeps the move with the smallest
miss, which is the larger of the misses at the corners aimed at. The steps
end when the miss is within 2.5 ps, when no move reduces it, or at 12 cells.

=========== ================= ================= =================
clock       1.1 GHz, SS       1.1 GHz, FF       1.25 GHz, SS and
            (aimed, ps)       (checked, ps)     FF (aimed, ps)
=========== ================= ================= =================
``clk``     209.1             136.0             209.1, 133.9
``reg_clk`` 223.3             122.1             223.3, 117.4
``tck``     202.8             123.9             202.8, 129.3
=========== ================= ================= =================

The 1.1 GHz targets are the clock tree stage's estimates for the release 1.1
tree of run 024, which releases 1.2 and 1.3 kept, with one change. The gated
tree of release 2.0.1 put the ``reg_clk`` mean at FF 5.7 ps before that of
release 1.3 with sign-off's parasitics, while its SS mean had 7 ps in hand
(run 043). The ``reg_clk`` SS target therefore stands 2.4 ps later than the
220.9 ps of run 024, which takes the FF mean about 1 ps later. Delay cells at
a root keep less of their SS delay at FF than the SLVT tree does, so in these
targets ``reg_clk`` comes 14 ps after ``clk`` at SS and 14 ps before it at
FF. The final arrivals, with sign-off's parasitics, must stay within 5 ps of
those that the chip has balanced to, at SS and FF, and the tester rule with
them (*Design review*, DR-21). The chip has balanced to release 2.1, which
kept the arrivals of release 2.0.1. Release 2.3 keeps every mean of both
grades within 5 ps of them but two. The ``tck`` mean at FF of the 1.1 GHz
grade comes 6.1 ps earlier and the ``clk`` mean at SS of the 1.25 GHz grade
5.9 ps earlier, and *Chip integration* publishes both with the rebalancing
that they ask of the chip (section Release 2.3). Against release 2.1 the
sample group's tester rule comes 5.4 ps later in the 1.1 GHz grade, at
239.6 ps, and 7.4 ps earlier in the 1.25 GHz grade, and the encoder group's
comes 9.0 and 7.7 ps earlier (``make clock-arrivals`` and ``make
tester-hold`` on the final layouts of run 071, against the release 2.1
figures in *Chip integration*, section Release 2.2).

The 1.25 GHz SS targets are those of the 1.1 GHz grade, which gave the
arrivals of run 044. The grade's FF targets are the SS targets less the
difference between the corners that the clock tree stage measured on the trees
of run 044 (75.2 ps on ``clk``, 105.9 ps on ``reg_clk`` and 73.5 ps on
``tck``). The final arrivals of both grades are given in *Chip integration*,
section Insertion delay.

Each spare flip-flop is a sink of the tree of its clock, on an ungated
branch. Release 1.2 hung its 53 new flip-flops on one more leaf buffer of the
release 1.1 tree, and release 1.3 kept that tree unchanged. Release 2.0 and
every later full-layer release build a new one.

Scan chains
-----------

The flip-flops become scan flip-flops after the floorplan: SDFHx1 for the
rising-edge ones and SDFLx1 for the two falling-edge TAP outputs (``tdo``,
``tdo_en``), which the repair may size up (both SDFL cells are SDFLx4 in the
final layouts of release 2.3, run 071). These cells have QN only, so every
flip-flop inverts the shift data. The 24 chains are stitched after global
placement in placement order. The ``tck`` and ``reg_clk`` flip-flops open
chain 0, headed by the two falling-edge flip-flops, so only chain 0 changes
clock. It does so twice, and a DLLx1 lockup latch, clocked by the clock of the
flip-flop before it, stands at each change. The ``clk`` flip-flops are cut
into 24 columns by x, each holding what its chain still needs. The scan pins
all lie on the south edge, so each chain runs north through the half of its
column farther from its pins and back south through the nearer half. Every
chain thus starts and ends within a few um of the south edge, beside its pins.
Columns are given to the chains in the order of their pins along the edge.

In release 2.3 chain 0 of each grade holds 489 flip-flops and the other 23
chains 488 each, 11,713 in all, the 45 spare flip-flops among them (scan
descriptions of run 071). Those of the register front end's and the TAP's
groups stand in the ``reg_clk`` and ``tck`` parts of chain 0, so the chain
still changes clock twice, and those of the grid groups in the columns of
``clk`` flip-flops. No chain ends on the first stage of a synchronizer (the
first flip-flop of ``nrc_sync``, also inside ``nrc_reset_sync``).
``scan_en`` drives every SE pin through a buffer tree, and each chain's tail
drives its ``scan_out`` port through a buffer.

A link of a chain from one flip-flop to another that is clocked later needs
hold cells in shift mode, since the data path is the wire from QN to SI alone.
Stitched before the tree, with the gated registers spread over several gate
copies, 897 links run to a clock more than 5 ps later at FF in the 1.1 GHz
grade of release 2.3 and 774 in the 1.25 GHz grade. The clock tree stage
therefore orders each chain again, in windows of 32 neighbouring flip-flops of
one clock: the flip-flops of one clock driver (a gate copy or leaf buffer)
stay together in their order, and the drivers follow each other from the
latest mean arrival at FF to the earliest, so that no link inside a window
runs to a later clock. The first and last flip-flop of every stretch between
the scan pins and the lockup latches keep their places, so each chain keeps
its members, its length, its ends and its lockup latches. 305 and 279 links
then run to a later clock, most of them between windows (clock tree stage
reports, run 071). The order puts ``tdo`` 33rd in chain 0, with 31 rising-edge
``tck`` flip-flops between it and ``tdo_en``, which keeps the head. This takes
one cycle from chain 0's latency (*Nickeline-RC test*, section Latency and
parity). The stage writes the chains as they stand to its own listing
(``reports/cts/scan_chains.txt``), which the scan shift simulation, the scan
description and the spare check read.

Each grade stitches and orders its chains on its own placement, so the
members and the order of a chain differ between the grades, and each
grade's hand-off carries its own scan description.

Timing repair
-------------

Setup is repaired after global placement, at the clock tree stage and on the
global routes, the last two with the ``setup_margin`` setting as their aim.
Hold is repaired at the clock tree stage with a margin of 10 ps at FF in every
mode, and the trim stage tops it up on the routed extraction. Registers,
latches and clock gates stay RVT in both grades.

================================= ================ =========================
setting                           1.1 GHz grade    1.25 GHz grade
================================= ================ =========================
``setup_margin``                  5 ps             20 ps
``setup_first_pass_barred``       none             SLVT cells
``trim_setup_below``              25 ps            40 ps
``port_top_up_cell``              HB4xp67          HB1xp67
``port_top_up_setup_min``         none             55 ps
``clock_arrival_corners``         SS               SS and FF
``register_top_up_guard``         4 ps             2 ps
``macro_top_up_guard``            5 ps             5 ps
hold class cells, own check       at most 1,800    at most 1,900
================================= ================ =========================

At 800 ps the layout of run 044 misses setup by up to 76.5 ps on 249
endpoints in the lanes, the accumulator and the fitter, and on none at the
ports, macros, clock gate enables or scan links (run 048). The 1.25 GHz
grade is therefore synthesized at its own period, and each setup repair
first runs with the SLVT cells barred, so that LVT takes every path that a
change of flavour can close and only the rest get SLVT, whose leakage is
the highest. The ``repair_setup`` procedure of the settings runs the two
passes. The 20 ps margin covers the target check's aim of 16 ps, 2% of the
period.

The trim stage gives hold cells (HB1xp67) to the register and SRAM inputs
whose routed hold at FF lies below the 10 ps margin plus a guard in any mode,
as many as the miss asks at 12 ps a cell, where setup at SS keeps the setup
margin plus 35 ps a cell. The guard covers the flow's extraction against
sign-off's. The 1.1 GHz grade's register inputs take 4 ps, because on a trial
layout of release 2.2 sign-off read 3 ps less hold at FF than the flow on
``u_accum.stage_sums[2][40]`` (+8.7 against 11.7 ps). The SRAM inputs of both
grades take 5 ps. The 1.25 GHz grade's take it because on run 050 the flow
read up to 3.9 ps more hold on them than sign-off. The 1.1 GHz grade's took 2
ps before release 2.3 and take the larger guard because on a trial layout of
release 2.3 sign-off read +9.9 ps of hold at FF on ``wd_in[16]`` of
``u_ctu_ram_1``. The flow read 12.6 ps or more there, above the floor of 12 ps
that 2 ps gives. In run 071 the stage topped up 273 register and SRAM inputs
in the 1.1 GHz grade and 181 in the 1.25 GHz grade, and the layouts hold 1,606
and 2,056 hold class cells (hold record). The 1.1 GHz count meets its aim of
1,800. The 1.25 GHz count misses its aim of 1,900 by 156 cells, and the miss
is left open. 827 of its hold class cells lie on the SRAM inputs (773 paths),
against 382 in the 1.1 GHz grade, because the macro clocks reach the macros at
about their wrapper registers' arrival at FF instead of ahead of it (section
Clocks).

Ports
-----

Every input port that reaches logic, the clocks aside, drives it through an
RVT BUFx2 placed at the pin, which later repairs keep. Every output is driven
by one too.

The budgets of the sample, encoder and register ports count from the mean
clock arrival in every mode (*Nickeline-RC constraints*, Port budgets). The
hold of such an input at FF then needs only the lag of its register behind
the mean, the 8 ps hold uncertainty and the register's hold time, less the
port buffer. Its setup has what the budget leaves of the period, 431.7 ps on
the sample stream at 909 ps and 326 ps at 800 ps. Input ports whose registers
miss hold by the 10 ps margin get HB4xp67 delay cells (RVT) on the net behind
their port buffer, where no register path sees them. This is done in the
clock tree stage, ahead of every hold repair, one cell a round while hold
misses the margin at FF in any mode and functional setup keeps the setup
margin, up to 24 cells.

The flow times both corners in one session, so its port budgets count from
one register near the mean for both, while sign-off picks one at each corner.
On the routed layout of run 023 the flow read up to 3.4 ps more hold at FF on
port paths than sign-off did (``smp_mark[5]``, 11.4 against 8.0 ps). The port
trim stage on the routed layout therefore measures how far the session's
register lies from the register nearest the FF mean, and gives one more port
cell (``port_top_up_cell``) to each sample, encoder or register input whose
hold at FF is below the margin plus a 3 ps guard plus that offset. The nets
that gain a cell are routed again. The same stage takes delay out of port
paths whose setup is below ``trim_setup_below``, first by making their RVT
and LVT cells SLVT and then by removing cells from the register end, and
never takes a port's hold below the margin plus the guard.

The 1.25 GHz grade tops up with an HB1xp67, and only a port whose setup at SS
keeps the setup margin and the 35 ps of one HB1xp67 with its wire (55 ps). A
port below that keeps its hold as routed, and the stage's report counts it. In
a trial layout of the grade (run 049), the sample inputs that the trim stage
had topped up with a second HB4xp67 (114 ps at SS) kept only +1.2 ps of setup.

Layout picture
--------------

``doc/layout.png`` is the routed layout of release 2.3 in the 1.1 GHz grade
(run 071), drawn by ``scripts/layout_picture.py`` (``make layout-picture``)
with the spare groups in yellow and the revision cells in red, and scaled to
600 pixels wide. The 1.25 GHz grade's layout is drawn the same way in
``runs/071-layout-1250.png``.

.. image:: layout.png
