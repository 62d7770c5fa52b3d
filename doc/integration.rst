Chip integration
================

Nickeline-RC is handed to the chip as one hard ASAP7 block, ``nickeline_rc``,
with its own clock trees, power grid up to M9, scan chains and TAP. The block
handed to the chip is layout revision 2.0.1 of release 2.0, signed off on the
layout of run 044, which ``make layout`` builds. It has the function, RTL and
revision marks of release 2.0 and a new layout that spends less power and
fewer cells: synthesis gates the registers that share an enable, and the hold
repair is mended at its causes (*Floorplan and clocking*, sections Clocks and
Scan chains). The revision marks name the function, which this revision does
not change, so the ID register and IDCODE still read 0x4E520200 and
0x44E52001, and the hand-off names the layout revision in
``build/handoff/release.txt``. Release 2.0 (run 038) is built from its tag. Its RTL has the function of release
1.3, with the deviation readback of release 1.2 (*Nickeline-RC
specification*, section Plan end) and the register request served once
through ``reg_rst_n``, and it carries the revision marks of release 2.0 (ID
0x4E520200, IDCODE 0x44E52001). The sources hold that RTL as it stands, and
the build applies no patches. The layout has a new placement, clock tree and
routing, 45 groups of spare cells and twelve revision cells, so that a later
revision can change the logic and the revision marks in the metal layers
alone. The outline, keep-out, macro placement and power grid are those of
release 1.1.

Release 1.2 was an ECO on the release 1.1 layout of run 024 and release 1.3
an ECO on release 1.2, and both kept the clock trees of run 024, so the chip
has balanced its own trees to the arrivals of run 024. The clock and tester
figures of release 2.0.1 are given against those of release 1.3 in section
Figures against release 1.3 and in section Balancing (run 044). The outline,
pins, keep-out, grid and bumps of release 2.0.1 are those of release 2.0, and
the sections that give them, and the detailed insertion delay and port timing
tables, keep the figures of release 2.0 (run 038), which were not measured
again on release 2.0.1. Earlier releases are built from their tags. Every
figure below names the run or the measurement that made it. The ports and registers are specified in
*Nickeline-RC interface*, and the test logic in *Nickeline-RC test*.

Outline
-------

The block is a rectangle with its origin at the lower left corner. The core
starts 1.08 um inside the die on every side.

=================================== ================================
quantity                            run 038
=================================== ================================
die                                 134.46 x 268.92 um (36,159 um2)
core                                132.30 x 266.76 um
standard cells placed               54,171 (fill, decap, taps left out),
                                    675 spare and 24 revision cells
                                    among them
SRAM macros                         11
signal layers                       M1 to M7
supply layers of the block's grid   M1, M2 and M5 to M9
pin layers                          M4 and M6 (west and east), M5 and M7 (south)
=================================== ================================

The die is the outline fixed at the RTL freeze. The synthesized netlist of
release 2.0 starts at 53.09% utilization in its core, and at 53.30% with the
675 spare cells (73.5 um2) added (floorplan report of run 038). The patched
netlist of release 1.3 started at 53.04%.

The pins lie on three edges, and the north edge has none. Every pin of
release 2.0 is placed from the interface table of release 1.3
(``doc/data/pin_table_release_1_3.csv``), so each pin keeps the layer, shape
and position that it had in release 1.3. ``make pin-check``, which ``make
signoff`` runs, compares the pins, keep-out layers and outline of the
release 2.0 abstract with the table and fails on any difference. In run 038 it
compared 432 rows and found none that differ. The table gives the spans of the
pin centres, which are those of every release since 1.0. The hand-off LEF is
``build/handoff/nickeline_rc.lef``, written by ``make handoff`` from the final
database. Its pins are those of the layout stage's LEF, and its obstructions
differ around the signal pins (see Abstract LEF).

============== ====== ======== ============================================ ==================
group          edge   layers   ports                                        span (um)
============== ====== ======== ============================================ ==================
sample         west   M4, M6   ``smp_*``                                    y 40.40 to 110.89
encoder        east   M4, M6   ``qp_*``, ``bits_*``                         y 51.15 to 69.07
register       south  M5, M7   ``reg_*``, ``reg_clk``, ``reg_rst_n``        x 2.03 to 64.14
core           south  M5       ``clk``, ``rst_n``                           x 67.21, 68.22
test           south  M5, M7   ``tck``, ``tms``, ``tdi``, ``tdo``,          x 71.31 to 102.25
                               ``tdo_en``, ``scan_*``
============== ====== ======== ============================================ ==================

Keep-out
--------

The 30 x 30 um square at the north-east corner, from (104.46, 238.92) to
(134.46, 268.92) um, is kept free for the chip's process monitor. The block
has no cells, no rows and no shapes of its own on M1 to M5 there, and the
final DEF of run 038 has no signal wire anywhere in the square. The chip may
place the monitor in the square and wire it on M1 to M5. Those wires reach it
across the north or east edge of the block, since the block's macros and
wiring lie against the square on its west and south sides.

Above M5 the square carries only the block's supply straps, on M6, M7, M8 and
M9, which the chip must leave in place. A chip wire over the square on these
layers must keep to the gaps that the LEF leaves between the straps.

The LEF of run 038 obstructs the square on M1 to M5 as well, because the
floorplan's routing obstructions are written into the abstract. The chip's
placement of the monitor must therefore override these obstructions.

Abstract LEF
------------

The abstract LEF gives the die outline, the 382 signal pins, the M9 straps of
VDD and VSS as supply pins, and obstructions on M1 to M9 (and on the cells'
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

===== ============ ===== ================= ==============
layer edges        pins  pin shape (um)    clearance (um)
===== ============ ===== ================= ==============
M4    west, east   126   0.084 x 0.024     0.024
M6    west, east   118   0.069 x 0.032     0.032
M5    south        70    0.024 x 0.084     0.024
M7    south        68    0.032 x 0.069     0.032
===== ============ ===== ================= ==============

Every signal pin touches its edge, and a chip wire reaches it on the pin's
own layer and track, across that edge. The drawn shapes near the pins are
needed because a merged obstruction is wide metal, and the kit asks 0.072 um
between a wire and metal wider than the minimum on M4 to M7. With the merged
view up to the clearance, the router found access points for 41 of the 382
pins. Drawn shapes from 0.1 um around each pin were enough for all of them,
and 1 um is kept.

``make handoff`` writes both views with the layout tool, the merged one and
one with every shape as drawn, and builds the hand-off LEF from them. Its
check of the abstract (``build/handoff/reports/abstract.txt``) fails when a
signal pin overlaps an obstruction of its own layer, or when drawn metal lies
outside the obstructions anywhere but on a pin's own wire within the
clearance.

Router access
~~~~~~~~~~~~~

``make abstract-access``, which ``make handoff`` also runs, reads the kit's
technology LEF and the abstract alone. It places the block 8.64 um inside an
otherwise empty die, puts a net on every signal pin and runs the router's pin
access. It fails unless every signal pin has an access point that opens across
the pin's own edge, and its report is
``build/handoff/reports/abstract_access.txt``. On the final database of
release 1.0 the abstract of the release and the one that ``make handoff`` now
writes give:

===================================== ================ ================
figure                                release 1.0      ``make handoff``
===================================== ================ ================
signal pins under an obstruction of   380              0
their own layer
pins with an access point             372              382
pins reached across their edge        371              382
pins without an access point          10               0
drawn metal left open                 none             264 pieces, all
                                                       pins' own wire
                                                       in the clearance
===================================== ================ ================

On the final database of run 024 the abstract of ``make handoff`` again has
no signal pin under an obstruction of its own layer, and the access run finds
an access point across the edge on all 382 signal pins. The abstract of
release 2.0 has the same pins, layers and shapes (``make pin-check``, run
038), but the check of the abstract and the access run have no result on
the release 2.0 database in run 038.

Note that the router's pin access accepts an obstruction that lies on the pin
itself. It found access points for 370 of the 380 covered pins of release
1.0, so a covered pin is found by the check of the abstract rather than by
the access run.

Supplies
--------

The block has one supply, VDD with its ground VSS, at 0.63 V at the SS
corner. The chip feeds it from bumps on the M9 straps, which are the only
supply pins in the LEF.

===== ========== =========== =========== ================================= ===========================
layer direction  width (um)  pitch (um)  VDD centres (um)                  VSS centres (um)
===== ========== =========== =========== ================================= ===========================
M9    vertical   1.9         6.0 a net   x = 6.08 + 6 k, k = 0 to 21       x = 3.08 + 6 k, k = 0 to 21
M8    horizontal 1.9         6.0 a net   y = 6.08 + 6 k, k = 0 to 43       y = 3.08 + 6 k, k = 0 to 44
===== ========== =========== =========== ================================= ===========================

The positions come from the final DEF of run 024. The supply shapes on M1,
M2 and M5 to M9 of the final DEF of run 038 are the same, shape for shape.
VDD and VSS straps
alternate 3 um apart, which leaves 1.1 um between neighbours. The M9 straps
run from y = 1.07 um to 267.85 (VDD) or 268.03 um (VSS), and the M8 straps
from x = 1.81 (VSS) or 5.13 um (VDD) to 130.35 (VSS) or 133.03 um (VDD). The grid below
M8 is described in *Floorplan and clocking*, section Power grid and bumps.

Bumps
~~~~~

The drop figures assume one bump pattern, and they hold for that pattern
alone. The bumps form an array of 3 x 6 at a 50 um pitch, centred on the die,
with the first bump at (17.09, 9.19) um. Bump (column, row) is VDD when
column + row is even and VSS otherwise, so the nets alternate in both
directions. Each bump is a 16 um pad, modelled by one feed point at every
crossing of an M9 and an M8 strap of its own net under the pad. That gives 64
feed points a rail, which the sign-off configuration lists in its table
``[power.sources]``. A chip whose bumps over the block differ in pitch,
position or net order must have the drop computed again with its own feed
points.

Static drop
~~~~~~~~~~~

Sign-off computed the static drop of run 038 at the SS corner with the
extracted final netlist, at the power of the testbench's workload run over the
last first pass (62.40 mW, of which the macros take 40.73 mW). The drop is
proportional to the current, so the figure at 1.25 times that power, the
specification's condition, is 1.25 times the measured one.

====== ============== ============= ===========================
rail   worst drop at  share of      at 1.25 times the power
       the workload   0.63 V
====== ============== ============= ===========================
VDD    4.77 mV        0.76%         5.96 mV, 0.95%
VSS    4.87 mV        0.77%         6.09 mV, 0.97%
====== ============== ============= ===========================

Release 1.3 dropped 4.84 mV (0.77%) at worst, on VSS, at 62.37 mW (run 034).

The specification allows 3% of the supply (18.9 mV) on each rail at 1.25
times the workload's power. That limit covers the whole path from the bump to
the cells, and the drops of the chip and of the block add, so the two levels
share it. Sign-off held the block alone to the whole limit (2.4% at the
workload's power). The block's own share and what remains for the chip are:

====== ================ ============ ==================================
rail   block at 1.25 x  share of 3%  left for the chip at 1.25 x
====== ================ ============ ==================================
VDD    0.95%            32%          2.05% (12.9 mV)
VSS    0.97%            32%          2.03% (12.8 mV)
====== ================ ============ ==================================

The chip's part is the drop from its supply to the block's feed points, that
is, through the package, the bumps and whatever lies between the pads and the
M9 straps. The worst points of the block lie at clock buffers among the CTU
banks in the north-west of the core (*Power and static drop*, Results).

Clocks
------

The block has three clocks, each with its own tree from its south-edge pin.

=========== ========= ===================================================
clock       period    use
=========== ========= ===================================================
``clk``     909 ps    core, sample stream, encoder ports, scan ports
``reg_clk`` 4 ns      register port, asynchronous to ``clk``
``tck``     20 ns     TAP, asynchronous to ``clk``
=========== ========= ===================================================

In shift and capture the three pins are driven together as one 100 MHz
tester clock. The scan-mode crossings between the domains carry a hold check,
so the ``reg_clk`` and ``tck`` trees are kept close to the core tree's mean
arrival at SS. The chip must deliver the three edges to the pins together in
these modes. Any skew between the pins adds to the crossings' hold, and the
worst hold slack of the scan modes in the sign-off of run 038 is +10.3 ps
at FF.

Each tree of release 2.0 is built to the mean arrival of release 1.3 at SS,
to which the chip has balanced its own trees (*Floorplan and clocking*,
section Clocks). Where a tree falls short of its target, delay cells stand
between the clock pin and the tree's root buffer, a BUFx24. In run 038 the
``clk`` tree needed none, the ``reg_clk`` tree has four (an HB1xp67 and three
BUFx4) and the ``tck`` tree two (an HB1xp67 and a BUFx4), all of them RVT.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the arrival of the active clock edge at the register clock
pins, measured from the block's clock pin, in ps. A port register is one that
an input port reaches without passing another register, or one that reaches
an output port in the same way. The figures are midway between the early and
the late arrival, so they carry no derate, and the spread is the maximum less
the minimum.

=========== =========== ========= ======================== ========================
group       clock       registers SS min, mean, max        FF min, mean, max
                                  (spread)                 (spread)
=========== =========== ========= ======================== ========================
sample      ``clk``     178       198.9, 202.9, 206.7      133.6, 137.0, 139.4
                                  (7.8)                    (5.8)
encoder     ``clk``     66        192.4, 195.2, 196.2      128.3, 131.4, 132.4
                                  (3.7)                    (4.1)
register    ``reg_clk`` 77        216.5, 217.1, 217.7      115.9, 116.6, 117.4
                                  (1.2)                    (1.5)
TAP         ``tck``     16        195.3, 196.6, 203.1      122.0, 122.8, 125.1
                                  (7.8)                    (3.1)
scan        ``clk``     47        196.9, 202.8, 208.6      126.0, 132.9, 141.7
                                  (11.7)                   (15.7)
scan        ``tck``     1         203.0                    125.0
all         ``clk``     11,568    192.1, 202.7, 214.4      121.7, 133.1, 149.2
                                  (22.3)                   (27.5)
all         ``reg_clk`` 86        216.5, 217.1, 217.7      115.9, 116.6, 117.6
                                  (1.2)                    (1.7)
all         ``tck``     56        194.8, 196.0, 203.1      122.0, 122.8, 125.1
                                  (8.2)                    (3.1)
=========== =========== ========= ======================== ========================

The figures were measured on the final database of run 038 with the SS and FF
parasitics that its sign-off extracted, under the functional constraints, by
``make clock-arrivals`` (one corner a session). The SRAM macros are no
registers here. They are clocked through taps of their own, ahead of their
wrapper registers. The spare flip-flops are counted with the registers of
their clocks. The scan row on ``tck`` is the head of chain 0, the ``tdo_en``
flip-flop. The two flip-flops that drive ``tdo`` and ``tdo_en`` take the
falling edge of ``tck``, and their figures are counted from that edge.

The mean arrivals of release 2.0 against those of release 1.3 are given
below in ps. The release 1.3 figures are those of the same measurement on the
final database of run 024, whose trees releases 1.2 and 1.3 kept.

=========== =========== ========= ========= ======= ========= ========= =======
group       clock       SS, 1.3   SS, 2.0   change  FF, 1.3   FF, 2.0   change
=========== =========== ========= ========= ======= ========= ========= =======
sample      ``clk``     202.9     202.9     0.0     134.3     137.0     +2.7
encoder     ``clk``     197.5     195.2     -2.3    130.5     131.4     +0.9
register    ``reg_clk`` 219.5     217.1     -2.4    121.5     116.6     -4.9
TAP         ``tck``     202.1     196.6     -5.5    121.0     122.8     +1.8
scan        ``clk``     200.7     202.8     +2.1    129.5     132.9     +3.4
scan        ``tck``     222.1     203.0     -19.1   123.8     125.0     +1.2
all         ``clk``     202.2     202.7     +0.5    131.3     133.1     +1.8
all         ``reg_clk`` 219.4     217.1     -2.3    121.5     116.6     -4.9
all         ``tck``     200.3     196.0     -4.3    121.6     122.8     +1.2
=========== =========== ========= ========= ======= ========= ========= =======

Sign-off's own mean arrivals of run 038 agree within 0.2 ps (``clk`` 202.8
and 133.1 ps, ``reg_clk`` 217.3 and 116.7 ps, ``tck`` 196.1 and 122.9 ps at
SS and FF), and they are the same in all four modes. Its core skew figure of
run 038, 27.5 ps, is its own measure (38.2 ps in run 024).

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

Balancing
~~~~~~~~~

For the sample, encoder and register ports the chip should clock its own
registers on these interfaces at the block's mean arrival, which is the
instant that the port budgets count from in every mode, the scan modes
included (see Port timing). That is the chip's delay to the block's clock pin
plus 205.9 ps at SS and 133.4 ps at FF for ``clk``, and plus 218.5 ps and
116.2 ps for ``reg_clk`` (sign-off of run 044). A chip balanced to release 1.3
(``clk`` 202.3 and 131.3 ps, ``reg_clk`` 219.9 and 121.6 ps in the sign-off
of run 024) lies within 5 ps of these for ``clk`` and for ``reg_clk`` at SS.
At FF its ``reg_clk`` registers now clock 5.3 ps after the block's mean. That
adds to the hold of the register port's inputs and is taken from the hold of
the chip's registers that capture ``reg_ack`` and ``reg_rdata``, so the chip
must rebalance that tree or check those paths with the block's views. The
block's port registers stand within the spread above around that instant, and
the block's own timing already covers them. The TAP and scan ports are timed
at the pins, so their registers need no balancing against the block's trees.

The block's Liberty views carry its clock trees, so the chip's timing analysis
with those views sees the insertion delay by itself. The figures here serve
to plan the chip's trees.

Port timing
-----------

The block was closed against a budget on every port. The chip's side of each
port path must fit what the budget leaves to it. Minimum delays are 0 on
every port.

======================================= ============ ======== ========== ======================
ports                                   modes        clock    budget     counts from
======================================= ============ ======== ========== ======================
``smp_*``                               func, bist   clk      450 ps     mean arrival at the
                                                                         registers
``qp_*``, ``bits_*``                    func, bist   clk      330 ps     mean arrival at the
                                                                         registers
``reg_*``                               func, bist   reg_clk  1.8 ns     mean arrival at the
                                                                         registers
``tms``, ``tdi``, ``tdo``, ``tdo_en``   func, bist   tck      8 ns (40%) the ``tck`` pin
``scan_*``                              func, bist   clk      363.6 ps   the ``clk`` pin
                                                              (40%)
``smp_*``, ``qp_*``, ``bits_*``         shift,       clk      4 ns (40%) mean arrival at the
                                        capture                          registers
``reg_*`` but ``reg_rst_n``             shift,       reg_clk  4 ns (40%) mean arrival at the
                                        capture                          registers
``rst_n``, ``reg_rst_n``                shift,       its      4 ns (40%) its clock pin
                                        capture      clock
TAP and ``scan_*``                      shift,       its      4 ns (40%) its clock pin
                                        capture      clock
======================================= ============ ======== ========== ======================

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
its registers later than the FF figures of the insertion table. The table
gives that instant for each group, from the final layout of run 038 with the
SS parasitics of its sign-off, against the rule of release 1.3. ``make
tester-hold`` derives it from the late arrival at each group's register clock
pins and times capture at SS with every input of the group changing at that
instant against the pin. It fails if any input then misses hold. The rule
takes the late arrival, with the 5% derate that the timer applies to hold
checks, so it lies above the midway maxima of the insertion table (206.7,
196.2 and 217.7 ps).

=========== =========== ============ =========== =========== ======= ============
group       clock       latest       earliest    earliest    change  hold at SS
                        register     change,     change,             with a change
                        clock at SS  release 1.3 release 2.0         at the release
                        (late)                                       2.0 instant
=========== =========== ============ =========== =========== ======= ============
sample      ``clk``     224.9 ps     231.9 ps    232.9 ps    +1.0 ps +104.6 ps
encoder     ``clk``     212.6 ps     225.8 ps    220.6 ps    -5.2 ps +96.1 ps
register    ``reg_clk`` 234.0 ps     242.8 ps    242.0 ps    -0.8 ps +73.3 ps
=========== =========== ============ =========== =========== ======= ============

The release 1.3 rules are those of ``make tester-hold`` on the release 1.3
layout with the SS parasitics of its sign-off (run 034). The release 1.1
layout of run 024 gave the same sample rule, 221.1 ps for the encoder group
and 242.7 ps for the register group. The encoder rule of release 2.0 comes
5.2 ps earlier than that of release 1.3, beyond the 5 ps of DR-21 (see
Figures against release 1.3). The rule is the earliest instant at which an
input may change, so a tester program that holds the encoder inputs until
225.8 ps still meets it. The sample and register rules move by 1 ps or less.

The FF mean arrival is too early for this. With the inputs changing at the FF
mean of release 1.3 (131.3 ps on ``clk``, 121.5 ps on ``reg_clk``), the same
measurement on run 038 finds hold at SS missed by 47.2 ps on the register
port, while the sample stream keeps +3.0 ps and the encoder ports +6.8 ps
(run 024: missed by 46.1 and 6.7 ps, and +15.2 ps). An output may be strobed
up to the next edge less the 40% budget, as in the functional mode. The TAP,
scan and reset ports are timed at the pins and need no such rule.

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
this needs on the reset paths. On the layout of run 038 the first
synchronizer flip-flops keep between +84.4 and +88.6 ps of hold at FF in
both scan modes (``make paths`` with the parasitics of its sign-off).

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
only from the falling edge after that.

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
``clk``            1.1 GHz       1.1 GHz            tester clock,      tester clock,
                                                    100 MHz            100 MHz
``reg_clk``        250 MHz       250 MHz            the same clock     the same clock
``tck``            50 MHz        50 MHz             the same clock     the same clock
================== ============= ================== ================== ==================

``scan_mode`` is held at 1 through the whole scan test, which keeps every
SRAM macro disabled. ``scan_en`` also enables every clock gate, and it reaches
every flip-flop through a buffer tree. Neither is registered in the block, and
both are timed like the other scan ports, against the ``clk`` pin. The
clock frequencies of the table are those that the block was timed at. In
release 2.0 the 24 chains hold 487 or 488 flip-flops each, 11,710 in all with
the 45 spare flip-flops among them (chain report of run 038). A complete load
or unload takes 488 shift cycles. Chain 0, whose two falling-edge flip-flops
at its head return a bit one cycle early, and the two chains of 487 have a
latency of 487 cycles, and the pattern tool pads each of them by one leading
bit. In releases 1.2 and 1.3 the chains held 486 or 487 flip-flops with a
latency of 486 cycles each, and in release 1.1 483 or 484. Chain 0 opens with
the ``tck`` and ``reg_clk`` flip-flops and changes clock twice through lockup
latches. The latency and the parity of each chain are in
*Nickeline-RC test*, section Scan, and the scan description below gives the
chains to the pattern tool.

The TAP follows IEEE 1149.1 with a 4-bit instruction register (IDCODE,
BIST_CONTROL, BIST_STATUS, BYPASS) and no boundary register. ``tdo`` and
``tdo_en`` are two-state outputs from flip-flops on the falling ``tck`` edge.
``tdo_en`` is high in Shift-IR and Shift-DR, and ``tdo`` holds its last
value while it is low. The block never drives a shared line itself. The chip
owns the TDO pad or the multiplexer of its TAP chain, and it drives the
shared TDO from ``tdo`` with ``tdo_en`` as the enable or select. The BIST is
started and read through the TAP as *Nickeline-RC test* describes, and the
test sequence is also given as an SVF file (see Hand-off views).

Parameters
----------

Three top-level parameters set the IDCODE (*Nickeline-RC test*, section
IDCODE). Their defaults give the IDCODE 0x44E52001 in release 2.0
(0x34E52001 in release 1.3, 0x24E52001 in release 1.2 and 0x14E52001 in
release 1.1).

=========================== ======== ============ ============================================
parameter                   bits     default      field
=========================== ======== ============ ============================================
``IDCODE_VERSION``          4        0x4          version, IDCODE bits 31:28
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
cells). The views of a release carry the values of that release (version 0x4
in the views of run 038).

The ID register of the register port is not a parameter. It reads 0x4E520200
in release 2.0 (0x4E520103 in release 1.3, 0x4E520102 in release 1.2 and
0x4E520100 in release 1.1). Its low byte, the minor revision, is held in
eight revision cells that a metal-only revision can change in the same way,
and the rest of the word changes only with a full mask set.

``LANES`` sets the number of measuring lanes, and its default is 2. Each lane
takes one 8 x 8 block every 16 cycles, which is 4 samples a cycle or 4.4
Gsample/s at 1.1 GHz. The specification asks for 3.98 Gsample/s, and the
workload run of the testbench measured 8.807 Gsample/s with two lanes in the
sign-off of run 038. The Makefile passes the value to synthesis (``make
LANES=N``). Every layout, timing and
power figure in this manual is for two lanes, and no other value was laid out
or signed off.

Hand-off views
--------------

``make handoff`` builds the views from the final database
(``build/layout/6_final.odb``) into ``build/handoff/``, with a file
``release.txt`` that names the layout revision, the function's revision marks
and the source commit. It also traces the scan description on that database
(``make scan-description``) and holds it to the chain listing of the clock
tree stage, and it runs the abstract check,
the router's pin access to the abstract, ``make pin-check`` and the timing of
the written constraints. The SVF file of the BIST sequence
(``tests/cases/bist/bist.svf``) is copied into the folder as
``nickeline_rc_bist.svf``, and it checks the IDCODE 0x44E52001, so it fails on
a part of an earlier release. The views of releases 1.1 to 1.3 are built from
their tags, release 1.3's by ``make eco13-handoff`` at the tag
``release-1.3``.

========================================= ============================== ===========================
view                                      file                           corners and modes
========================================= ============================== ===========================
GDS, the SRAM macros as empty boxes       ``nickeline_rc.gds``           --
netlist without fill, decap and tap cells ``nickeline_rc.v``             --
abstract LEF                              ``nickeline_rc.lef``           --
Liberty timing model                      ``nickeline_rc_MODE_CORNER``   SS and FF, func and shift
                                          ``.lib``
SPEF                                      ``nickeline_rc_max.spef``,     max RC, min RC
                                          ``nickeline_rc_min.spef``
SDC, each written to read alone           ``nickeline_rc_MODE_CORNER``   SS and FF, func, shift,
                                          ``.sdc``                       capture and bist
scan description                          ``nickeline_rc_scan.def``      --
BIST test sequence (SVF) of the release   ``nickeline_rc_bist.svf``      --
========================================= ============================== ===========================

SS is the slow corner (0.63 V) and FF the fast one. The kit has one set of
extraction rules, so the max and min RC files are extracted with the same
rules and carry the same values. Sign-off's SS and FF parasitics of run 038
are identical files for the same reason. The corners of the views therefore
differ in the cells alone, and no RC spread is modelled. The Liberty models
are timed from ideal inputs, without the driving cell of the constraints.

Estimates and unchecked items
-----------------------------

The following rest on estimates or were not checked, in the sign-off of run
038 or in the measurements of this manual.

* The SRAM macros have a typical Liberty view only, which is read at both
  corners with twice the derate of the cells (10% against 5%). Every path,
  power and drop figure that touches a macro is therefore an estimate, and
  the macros take 40.73 of the 62.40 mW behind the drop figures.
* The kit has no GDS of the SRAM macros, so they stand in the block's GDS as
  empty boxes. The chip must merge the SRAM GDS at the macro positions of
  *Floorplan and clocking*, section Macros. DRC and LVS of the merged macros
  were not run.
* The kit has no antenna rules, so antennas were not checked, inside the
  block or on the chip's wires to its pins.
* LVS traced the metal and vias of the GDS to the cells' pins and extracted no
  device. The macros were taken as their LEF pins.
* The DRC deck of the whole run ran on 76 of the die's 378 windows, and
  90,021 markers in 14 rules that the kit's own blocks also break were not
  judged. The further draws on the release 2.0 layout, and the windows that
  no draw checked, are given in run 039.
* 107 of 36,015 compare points of the RTL check rest on random simulation,
  and equivalence was checked with ``scan_en`` and ``scan_mode`` at 0 and
  without ``scan_out``.
* The drop is static and holds for the bump pattern above. The clock
  arrivals were measured under the functional constraints only, with one set
  of parasitics for both corners.
* The abstract was tried with the router's pin access alone, on an empty die.
  No chip has routed to the block, and the access from above the pins was not
  judged. On the release 2.0 database only ``make pin-check`` ran in run 038,
  and the check of the abstract, the access run and the timing of the written
  constraints have no result there.
* The spare and revision cells have not yet served a revision. The ECO
  stages of the flow add cells and cannot make a metal-only change
  (*Floorplan and clocking*, section Spare cells).
