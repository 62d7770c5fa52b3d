033 Release 1.3 ECO on the release 1.2 database
===============================================

Release 1.3 serves a register request that the host holds high through
``reg_rst_n`` once (design review W-8), and marks the release in the ID
register (0x4E520103) and the IDCODE (version 3). It is a second functional
ECO, on the release 1.2 final database. The patches in ``eco/release-1.3/``
go onto a copy of the release 1.2 sources, which is synthesized with the
release 1.1 script. The ECO stages ran in the working tree at commit b2b9dba,
and a sign-off run of the release 1.3 configuration without the function
checks (``--only logic,timing,layout,decks,project``) passed every check but
the bench figures of ``goals`` and ``record``, which need the bench and a
``--record`` run (run 034).

The build first ran the release 1.2 ECO again with the changed scripts: its
final DEF is identical to run 029's (576323746585104b).

What the patch takes
--------------------

``scripts/eco_cones.py`` compares the release 1.2 and 1.3 synthesized
netlists on 65,536 random patterns and takes the cells that a copied cone may
read from the release 1.2 database's own netlist, since the first ECO's cells
are not in either synthesized netlist. It finds four changed registers:

* ``u_regs.port_request`` and ``u_regs.request``, whose data inputs lose the
  front end's reset. Each has a two-input AND gate ahead of it
  (``u_regs._2412_``, ``u_regs._2410_``) with the inverted reset on pin A. The
  script tries each input joined to each other one and keeps the join that
  gives the new data input's values from the same signals: pin A goes onto the
  net of pin B. The gates stay in place, so no cell is swept there.
* ``u_regs.read_data[0]`` and ``u_tap.data_shift[28]``, whose constants
  changed with the revision marks. Their cones take 10 copied gates (four
  AO32, two INV, one each of AND2, AND3, AND5 and AO331) and read 25 signals
  of the database.

The old next-state gates of the last two registers die, and with them the
hold buffers that fed only those gates: 10 cells. Two repair rounds on the
changed nets add two hold buffers. One of them, an HB1xp67, lands on
``reg_req`` ahead of the joined gate: its pin A is now on the data net, and
the A-to-Y arc is the faster one at FF, so the patched path fell below the
repair margin (-5.2 ps before the first route) and the second round padded
it. The plan's aim of no cell on that path (design review DR-19) was
therefore not met. The path's FF hold went from +15.1 to +29.4 ps, and the
tester rule did not move (below).

=============================== ======================= =======================
figure                          release 1.2 (run 029)   release 1.3
=============================== ======================= =======================
registers                       11,665                  11,665
synthesized cells               46,734                  47,464
placed cells                    53,291                  53,293
cells added by the ECO          437                     12 (10 gates, 2 hold)
cells removed                   135                     10 (6 gates, 4 hold)
start cells moved, resized      0, 0                    0, 0
gates joined                    --                      2
nets rerouted (sign-off)        1,131                   62
cell area (um2)                 8,339                   8,339.5
utilization after routing       57.5%                   57.5%
wire length (um)                304,902                 305,054
vias                            506,985                 507,044
setup, func SS (ps)             +36.0                   +36.0
setup, shift and capture SS     +312.8                  +313.0
hold, FF, every mode (ps)       +10.0                   +10.0
power at the workload (mW)      62.37                   62.37
clock network (mW)              5.77                    5.77
static drop, worst rail         0.77%                   0.77%
clock skew (ps)                 38.2                    38.2
SLVT share                      2.21%                   2.21%
=============================== ======================= =======================

The resynthesized netlist is 730 cells larger, and units that the patches do
not touch differ by up to 416 cells (``g_lane[1].u_lane``): synthesis maps
the whole design again and restructures it. That is why the ECO copies only
the cones of changed registers, and equivalence holds the layout to this
netlist.

Worst paths through the changed logic (sign-off's slack per endpoint, func):

================================= ===================== ============== ==============
endpoint                          check                 release 1.2    release 1.3
================================= ===================== ============== ==============
``u_regs.read_data[0]``           setup SS (909 ps)     +249.9 ps      +224.3 ps
``u_tap.data_shift[28]``          setup SS (crossing)   +605.6 ps      +478.6 ps
``u_regs.port_request`` (reg_req) setup SS (1.8 ns)     +1,924.5 ps    +1,888.0 ps
``u_regs.port_request`` (reg_req) hold FF               +15.1 ps       +29.4 ps
``u_regs.request``                hold FF               +44.1 ps       +46.4 ps
``u_regs.read_data[0]``           hold FF               +52.3 ps       +57.4 ps
``u_tap.data_shift[28]``          hold FF (from tdi)    +70.0 ps       +62.4 ps
================================= ===================== ============== ==============

``make tester-hold`` on the release 1.2 layout (parasitics of run 029) and on
the release 1.3 layout (parasitics of this run) gives the same rule for every
group: 242.8 ps after the ``reg_clk`` edge for the register port, with +75.3
ps of hold at that instant, 231.9 ps for the sample stream (+93.9 ps) and
225.8 ps for the encoder ports (+105.1 ps). The register port's worst input
is not ``reg_req``.

Layers
------

New cells change the device layers and M1. Wire length changed on every
routing layer: +5.8, +49.5, -6.6, +107.8, +0.2 and -4.9 um on M2 to M7, and
59 vias more. M8, M9 and V7 to V9 are unchanged (``frozen`` layers). The
change could not have been metal-only: the joins are metal edits, but the
revision marks give two registers new cones. A metal-only release 1.3 would
have needed, beside the register block and the TAP, the 10 gates of the patch
as spare cells (or generic spare gates that can form them) and two spare
delay cells for the hold repairs, or metal-programmable revision cells: a tie
pair per bit of the ID's revision byte and of the IDCODE version, whose output
one via selects and which the read multiplexer and the TAP read as signals
rather than constants. Releases 1.1 and 1.2 have neither.

Sign-off without the function checks
------------------------------------

::

    PASS  frozen       12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    ERROR goals        6 of 10 items passed
    ERROR record       0 of 1 items passed

``frozen`` holds ports, pins, pin order, outline, the clock tree, the
placement of every start cell but the 10 removed ones, and M8, M9 and V7 to
V9, against the release 1.2 final DEF. ``goals`` failed on the four bench
figures alone, since the bench was not run. The own checks pass on this
layout: scan shift (24 chains, latency 486 each, as in release 1.2), the
four-state check, the floorplan check and the target check (SLVT 2.21%, skew
38.2 ps).

Hold of smp_mark[2] in release 1.2
----------------------------------

Run 029 left open why the hold slack of ``smp_mark[2]`` at FF moved from +9.8
to +10.0 ps in release 1.2 with no cell of its path changed. Sign-off's hold
reports of runs 029 (both configurations) give the cause. The port budgets
count from the clock pin of the one ``clk`` register nearest the mean arrival
of all rising-edge ``clk`` registers (``-reference_pin`` in the effective
constraints), and the ECO moved that mean at FF from 131.308 to 131.485 ps.
The new leaf buffer loads ``clknet_leaf_34_clk`` (wire capacitance 10.4 to
15.5 fF), so the 335 registers below its driver arrive 2.6 ps later, the
rerouted neighbouring leaves add a little, and the 53 new registers arrive at
140.1 ps. The nearest register changed from ``u_input.port_data[49]`` to
``u_corrector.plan_count[3]``, whose early arrival, from which the input's
minimum delay of 0 launches, is 0.2 ps later:

======================================= ============== ==============
term (FF hold, ``smp_mark[2]``, ps)     release 1.1    release 1.2
======================================= ============== ==============
reference register's early arrival      121.409        121.607
port to data pin                        42.149         42.149
capture clock, late                     141.124        141.136
hold uncertainty and library hold       8.0 + 4.647    8.0 + 4.647
slack                                   +9.787         +9.972
======================================= ============== ==============

Timing the release 1.2 layout with the release 1.1 reference gives +9.786 ps,
and the release 1.1 layout with the release 1.2 reference +9.953 ps, so the
choice of reference register accounts for the whole change. Release 1.3 keeps
the release 1.2 figure (+10.0 ps).

ECO goals
---------

The goals are derived from the patch's size: 10 copied gates and 2 joined
gates, which read 25 kept signals and feed 2 register data inputs.

================= ======== ===== =====================================================
figure            measured goal  derivation
================= ======== ===== =====================================================
cells_added       12       15    the 10 copied gates and at most one repair cell for
                                 every two of them
cells_removed     10       20    the old cones of the two changed registers and the
                                 hold buffers that fed only them, each cone no larger
                                 than the patch's 10 gates
cells_resized     0        0     start cells are locked and kept through repair
cells_moved       0        0     as above
nets_rerouted     62       80    the nets on the patch's pins (10 outputs, 25 kept
                                 signals, 2 data inputs, 4 at the joins) and on the
                                 removed cells' pins (10), with half again for repair
================= ======== ===== =====================================================

What failed or went unchecked
-----------------------------

* One hold buffer was added on ``reg_req`` (DR-19 aimed at none), as above.
* The bench, gate simulation, mutants and coverage were not run here (run
  034).
* The DRC deck ran on the 76 windows of one draw. Run 037 gives the draws on
  this layout.
* While the hand-off views were first started, a make run with another thread
  count rebuilt the release 1.1 layout stages up to the route. It was stopped,
  and ``make layout`` with 8 threads rebuilt them with a final DEF identical
  to run 024's (619f08ec59e93bbc).
