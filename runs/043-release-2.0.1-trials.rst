043 Release 2.0.1 trials: clock gates, the tree and hold repair
================================================================

Release 2.0.1 gates the registers in synthesis and repairs hold at its causes,
on the release 2.0 RTL and outline (run 042 gives the record that it starts
from). Each trial below was built from synthesis or from the placement of the
one before it, judged at the clock tree stage or after routing with the flow's
own timing, and kept or dropped for a cause read in the reports. The figures
are the flow's estimates, not sign-off's, except where a sign-off run is
named. Scratch builds lay outside ``build/`` and are not kept.

First layout with synthesis gates
---------------------------------

Synthesis gated every set of four or more register bits that share an enable
(``set_clock_gating -min_bits 4``), with a clock-gating setup check of 60 ps,
and the floorplan stage merged the 879 gates behind a unit gate onto the unit
gate's clock (52 enable ANDs) and joined the gates of one clock and enable (94
kept). The clock tree stage copied them as before, 24 registers within 30 um
on an ICGx4.

::

    clock cells        692, 182 of them not RVT
    hold repair cells  1856 (margin 10 ps)
    port delay cells   1006 (BUFx2_ASAP7_75t_R on 230 ports)
    root delay         clk     0 cells, mean arrival at SS 217.2 ps against a target of 209.1 ps

The synthesized cells fell from 46,882 to 36,070 and the placed cells from
54,182 to 42,476, and the placement's worst slack rose from 31.3 to 41.2 ps.
Three things were wrong. The mean ``clk`` arrival came 8 ps after its target,
and ``clk`` has no root delay to take out. 505 gate copies (303 in release 2.0)
loaded the tree's third level with their 2 fF clock pins, and the gates at
level 4 came 8 ps later than in release 2.0 (175.1 against 167.3 ps at SS), the
leaf buffers 10 ps later. The hold class rose to 4,382 cells, from 3,269, with
1,860 of them from the repair on the global routes. The routed hold was +7.5
ps and the setup +20.6 ps.

The clock tree
--------------

From that placement the clock tree stage was run with one setting changed at
a time. The mean ``clk`` arrival at SS after repair:

================================================ ========== =========
change                                           SS (ps)    FF (ps)
================================================ ========== =========
none (24 registers a copy, 30 um, ICGx4)         217.5      141.6
sink clusters of 40, or of 32                    217.5      141.6
copies of 32 within 40 um                        217.4      140.7
copies of 40 within 50 um                        214.7      136.8
copies of 40 within 50 um, ICGx5                 211.6      135.4
copies of 40 within 50 um, ICGx8DC               228.4      149.7
================================================ ========== =========

With copies of 40 the lead of a gate over its registers grew from 61 to 77 ps
on ICGx4, and ICGx5 took it back to 74 ps. ICGx8DC put the tree one level
deeper. The target is the arrival of the release 1.1 tree at this stage,
209.1 ps, which sign-off read 7 ps lower in run 038.

The second synthesis gated sets of eight bits or more (86 gates after the
merge), took the delay cells for hold repair and HB4xp67 for the port delay
cells, and moved the macro taps to the second net below the port, to clock the
macros further ahead of their wrappers. The 11 taps all went to the one net
at that depth, the trunk above every register, and the mean came to 229.5 ps.
Back at the third net it was 225.9 ps: on this netlist the tree builder made a
tree one level deeper for 1,054 registers. From that placement:

================================================ ========== ========= ========
change                                           SS (ps)    FF (ps)   spread
================================================ ========== ========= ========
copies of 40 within 50 um, ICGx5                 225.9      147.6     33.2
sink clusters of 32                              214.9      139.0     32.9
sink clusters within 80 um                       216.2      139.9     34.2
sink clusters of 48 within 50 um                 215.4      139.4     30.6
copies of 32 within 40 um, ICGx5                 213.3      138.0     30.2
================================================ ========== ========= ========

Copies of 32 within 40 um on ICGx5 were kept. They hold 8,316 registers
behind four buffers and a gate and 690 behind five, and the 2,562 ungated
registers behind six buffers.

First sign-off
--------------

That layout was signed off (``--record``, later discarded). The AND cells of
the merged gates carried the names of their output nets, which the sign-off's
netlist reader refuses, so seven checks could not run. The cells are now
named ``clock_enable_N_and``. The others gave:

::

    setup +15.5 ps (func, bist, SS)   hold +9.0 ps (every mode, FF)   skew 32.4 ps
    clk 204.5 / 132.1 ps   reg_clk 217.7 / 115.8 ps   tck 197.3 / 124.9 ps (SS / FF)
    placed cells 41,432

The worst setup path ran from ``scan_in[6]`` to the first flip-flop of chain 6
in func, through seven delay cells (three HB4xp67, two HB3xp67, two HB2xp67)
that the scan input's hold in shift mode asks for. Hold at FF gains a delay
cell's rise delay and setup at SS pays its fall delay, and from HB1xp67 to
HB4xp67 that ratio grows from 2.0 to 2.6. Hold repair therefore takes HB1xp67
alone again, now in every repair, and the port delay cells keep HB4xp67, since
the sample and encoder ports have some 200 ps of setup to spare. The worst
hold paths were scan links, from a flip-flop on one gate copy to one on a copy
23.6 ps later, with no cell between. ``reg_clk`` came 5.7 ps before release
1.3's mean at FF, and its SS target was set 2.4 ps later.

The hold classes of that layout, on the flow's extraction (``make
hold-record``):

====================== ===== ===== ==================================
class                  cells route where the release 2.0 record has
                             stage
====================== ===== ===== ==================================
scan shift             1,747 958   634
ports                  625   219   1,352
macro inputs           692   207   1,200
crossings, scan modes  38    35    28
functional             273   236   55
all                    3,375
====================== ===== ===== ==================================

The port delay cells had fallen from 878 to 248, and the scan links had nearly
tripled. Of the scan cells, 206 met the margin with no cell at all.

Chain order and the routed repair
---------------------------------

The clock tree stage now orders every chain by clock arrival in windows of 32
(*Floorplan and clocking*, section Scan chains). On the same tree the links to
a clock more than 5 ps later fell from 617 to 273, the stage's hold cells from
1,442 to 769, and the scan class to 595.

The repair on the global routes still added some 1,200 cells, whatever its
margin (1,240 at 10 ps, 1,270 at 5 ps), while the routed extraction left only
15 register inputs below 12 ps. The global-route estimate reads hold a few ps
low for most short paths. The route stage now repairs setup alone, and the
trim stage tops up every register and macro input whose routed hold at FF
falls below 12 ps, with as many HB1xp67 as the miss asks for at 12 ps a cell
where setup at SS keeps 35 ps a cell.

================================== ========= ========= ========= =========
build                              first     HB1 only, margin 5  no global-
                                   sign-off  order and on global route hold
                                             top-up    routes    repair
================================== ========= ========= ========= =========
clock tree stage hold cells        1,442     1,086     1,086     1,086
global route repair cells          1,678     1,240     1,270     45
registers topped up after routing  0         14        15        138
hold class cells                   3,375     2,595     2,627     1,525
routed setup, flow (ps)            +13.8     +28.6     +31.3     +28.8
routed hold at FF, flow (ps)       +8.7      +12.1     +12.1     +12.0
================================== ========= ========= ========= =========

The last column is the layout of release 2.0.1, signed off in run 044.

What was not tried
------------------

The macro clocks still come only some 9 ps ahead of their wrapper registers at
FF on average, against the 50 ps that the settings aim at, because no tap below
the trunk is early enough. A tap on the trunk slows the whole tree, as the second
synthesis showed. The 635 macro input cells of the chain order trial are
therefore left to the delay cells. The chain order uses fixed windows, so
about one link in 32 still meets a later clock.
