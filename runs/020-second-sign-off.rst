020 Second whole sign-off
=========================

The layout of run 020 was built by ``make signoff`` in a clean checkout of
commit 2d24162, which holds the trimmed RTL (run 018), the port trim stage
(run 019) and the bench with the CTU bank check and the SVF run. The whole
sign-off run (``--record``) ends in ``SIGNOFF PASS``, 28 checks passed, and the
project's own checks pass after it. The layout is the same as that of run 019
(identical final DEF). The key lines are in the sign-off excerpt and the
figures in ``signoff.csv``.

==================================== ============ ============
sign-off figure                      run 014      run 020
==================================== ============ ============
setup slack, func and bist, SS (ps)  +8.6         +0.6
setup slack, shift and capture (ps)  +284.2       +311.4
hold slack, shift and capture, FF    +11.0        +9.5
(ps)
hold slack, func and bist, FF (ps)   +11.0        +10.3
clock latency, SS (ps)               221          222
clock skew (ps)                      36.7         38.1
static drop, worst rail              0.87% (VSS)  0.77% (VDD)
power at the workload (mW)           62.12        62.33
synthesized cells                    47,006       46,572
registers                            11,666       11,612
placed cells                         57,954       57,049
utilization after routing            58.6%        58.3%
compare points on random cycles      113          108
mutants caught (all, control)        26 and 17    28 and 17
SLVT share                           10.71%       10.84%
==================================== ============ ============

The setup margin is now 0.6 ps and the hold margin 9.5 ps. Both sit on the
sample ports, whose chains of port delay cells the trim stage cut back as far
as the repair margin of hold allows. The design meets every target at these
figures, but a later change to the netlist or the flow can move them by a few
ps either way.

Worst paths
-----------

``make paths`` timed the final database with the parasitics of this run, one
corner a session. The ten worst setup paths of func and bist at SS are all
sample ports: the port buffer and 19 to 21 SLVT port delay cells, with no
logic, into ``u_input.port_data`` and ``u_input.port_mark``. The worst hold
paths are the sample ports in shift and capture, and direct scan connections
(QN to SI) in func and bist.

::

    setup, func, SS: ten worst endpoints
      slack class    startpoint      endpoint                     launch capture cells logic
        4.3 port     smp_data[82]    u_input.port_data[82]/D          -   188.2    22     0
        7.8 port     smp_mark[4]     u_input.port_mark[4]/D           -   185.6    21     0
        8.3 port     smp_mark[2]     u_input.port_mark[2]/D           -   185.6    21     0
    hold, shift, FF: ten worst endpoints
        9.5 port     smp_valid       u_input.port_valid/D             -   147.6    19     0
        9.5 port     smp_data[15]    u_input.port_data[15]/D          -   152.5    21     0
    hold, func, FF: ten worst endpoints
       10.3 scan shift  g_lane[1].u_lane.block_samples[0][98]
                        g_lane[1].u_lane.block_samples[1][18]/SI  115.5   138.4     0     0
       11.2 macro write u_region_ram_1.write_data[60]
                        u_region_ram_1.u_ram/wd_in[60]            124.5   122.5     1     0

=================== ============ ============ ============ ============
class               setup func   setup bist   hold func    hold shift
                    SS (ps)      SS (ps)      and bist FF  and capture
                                              (ps)         FF (ps)
=================== ============ ============ ============ ============
port                +4.3 (103)   +4.3 (103)   +40.9 (0)    +9.5 (177)
scan shift          \-           \-           +10.3 (1288) +10.3 (1288)
macro write         \-           \-           +11.2 (490)  +11.2 (490)
other               +45.9 (0)    +45.9 (0)    +12.1 (15)   +12.1 (15)
fitter              +34.2 (0)    +34.2 (0)    +22.0 (0)    +22.0 (0)
macro read          \-           \-           \-           \-
clock gate enable   \-           \-           \-           \-
=================== ============ ============ ============ ============

Each cell gives the worst slack and, in parentheses, the endpoints below
20 ps. Hold agrees exactly with sign-off. Setup reads +4.3 ps in the report
against sign-off's +0.6 ps on the same path, so ``make paths`` ends with its
own difference check failed (allowed 3 ps). The cause is the one recorded in
run 017: the report's session picks another register nearest the mean clock
arrival, from which the sample budget counts, than sign-off's timer does.
This difference stands as a listed miss of the report, not of the design.

The classes limited by something that the flow can fix at its cause were the
sample ports, fixed by the trim stage of run 019. The register paths keep
34 ps (fitter) and 46 ps (lanes and the rest) of setup, and every hold class
sits at the repair margin.

The final layout holds 2,740 hold repair cells and 4,546 port delay cells,
counted by the timing endpoints that their outputs reach.

================ ========== =========== ======= ==========
protects         hold       port delay  total   run 014
================ ========== =========== ======= ==========
macro inputs     690        0           690     1,357
ports            879        4,546       5,425   5,348
scan paths       1,140      0           1,140   862
other            31         0           31      67
all              2,740      4,546       7,286   7,634
================ ========== =========== ======= ==========

The macros are now clocked 11 to 34 ps ahead of the registers that drive
their inputs at SS, and 5 to 25 ps at FF (``u_plan_ram`` 4.7 ps), against
5 to 13 ps and ``u_plan_ram`` 4.4 ps behind in run 014, which halves the
macro input hold cells. The taps of the macro clocks are chosen by the same
rule, and the change follows from the new placement.

Hand-off views
--------------

``make handoff`` built the views of this layout. The integration constraints,
written one per mode and corner, time the final database exactly as the
source constraints do:

======== ======== ============ ============ ============
mode     corner   setup WNS    hold WNS     written =
                  (ps)         (ps)         source
======== ======== ============ ============ ============
func     SS       +0.01        +31.77       yes
func     FF       +195.81      +10.72       yes
shift    SS       +312.57      +31.77       yes
shift    FF       +500.12      +10.56       yes
capture  SS       +312.57      +31.77       yes
capture  FF       +500.12      +10.56       yes
bist     SS       +0.01        +31.77       yes
bist     FF       +195.81      +10.72       yes
======== ======== ============ ============ ============

These are the layout tool's figures on the hand-off SPEF, in sessions of one
corner with the constraints read after the parasitics. The abstract's check
finds the keep-out obstructed on M1 to M5 and every pin on its side, and the
scan description matches the stitching (11,612 flip-flops in 24 chains of
483 to 484).

DRC coverage
------------

The deck of the whole run checked 76 of the die's 378 windows. Six further
draws (``--only drc --seed 1`` to ``6``, each with its own output folder) ran
on the same layout and passed with no marker outside the rules that stock
blocks break. ``scripts/drc_windows.py`` places each draw's windows on the
die:

::

    die 134.46 x 268.92 um: 14 x 27 = 378 windows of 9.60 x 9.96 um
    covered by the union of 7 draws: 197 (52.1%)

The draws favour windows with many cells. Of the 181 windows that no draw
reached, 107 are more than half covered by an SRAM macro, which stands in the
GDS as a black box, and most of the rest lie beside the macros and in the
keep-out. These 181 windows are unchecked.

Not run
-------

No antenna check ran, since the kit has no antenna rules. LVS traced the
metal to the cells' pins and extracted no device. The SRAM views are typical
only, so every figure that rests on them is an estimate.
