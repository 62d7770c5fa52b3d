013 Clock gate copies
=====================

Each unit's clock gate (two lanes, fitter, allocator, BIST) clocked up to
2,738 registers, and the tree builder put three buffer levels behind it, to
which it padded the ungated branches. The clock tree stage now copies every
clock gate for each cluster of at most 24 of its registers within 30 um
(width plus height), places the copy at the cluster's centre and lets it drive
the cluster directly. The tree is built on the three port nets alone, so the
copies keep their registers. The copies are ICGx4, which drives 24 clock pins
within the slew target where an ICGx1 did not.

A first try without the span limit made clusters of the BIST registers, which
sit at the eleven macros, across the die, and one register clock pin saw
196 ps of slew at SS. With the limit the worst is 75.3 ps at SS.

============================================ ============ ============
figure                                       run 012      run 013
============================================ ============ ============
clock gates                                  5            322
clock buffers                                295          170
path depth, clk (cells from the port)        6            5
clk mean arrival, SS, tree stage (ps)        222.9        208.0
clk mean arrival, FF, tree stage (ps)        \-           137.0
spread of arrivals, SS, tree stage (ps)      \-           31.9
``smp_data[1]`` scan hold, FF, tree stage    +5.8         +14.0
``smp_data[1]`` func setup, SS, tree stage   +11.2        +13.4
hold repair cells, tree stage                1,317        1,958
setup WNS, func, SS, routed (ps)             -3.3         +2.4
hold WNS, func, FF, routed (ps)              +12.0        +10.8
hold WNS, scan modes, FF, routed (ps)        +4.8         +10.6
cells (fill, decap, taps left out)           57,676       57,943
SLVT share                                   11.0%        10.7%
router violations                            0            0
============================================ ============ ============

A dash marks a figure that was not kept from run 012 (run 011's tree, on
the same settings, read 149.8 ps and 23.3 ps). Every check of the flow's own timing now meets in all four modes at both
corners. The wider spread costs 641 more hold cells at the tree stage. The
macros are now clocked only 5 to 13 ps ahead of their wrappers at FF, and
``u_plan_ram`` 5.8 ps behind, so the hold repair pads their inputs.

The figures are the flow's own, on the extracted parasitics. A whole
sign-off run on this layout passed slack in every mode and corner, and every
check but two. Electrical failed on slew at SS, 27 pins over 0.32 ns, the
worst 0.4465 ns:

::

    fail slew/func/SS: 27 pins over; worst g_lane[1].u_lane.row_pair[1][1]$_DFF_P_/SE 0.4465 ns (at most 0.32)

These pins are on the ``scan_en`` tree, whose leaf nets the gate copies' test
enables had joined. The repair after the copies ran with ``scan_en`` held at
0 by the constraints, which hides the slew of its nets, and built INVx1
repeaters that drive up to 29 fF. Record failed because the figures moved.
Run 014 repairs the tree with ``scan_en`` released, as the placement stage
already did.
