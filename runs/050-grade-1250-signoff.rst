050 Sign-off of the 1.25 GHz grade
==================================

Trial 4 of run 049 (commit 705a226, with the pending list of 8891119) was
signed off with ``make grade-signoff GRADE=1250 SIGNOFF_FLAGS=--record``,
which runs ``signoff run signoff/nickeline_rc_1250.toml -j 8 --record`` and
then the own checks. The record rows of ``nickeline_rc_1250`` in
``runs/signoff.csv`` come from this run. The layout picture is
``runs/050-layout-1250.png``.

::

    SIGNOFF OPEN nickeline_rc_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that judges the layout, the timing, the logic, power and drop and
the goals passes. What is open is the bench at the grade's clock: four of its
twelve runs fail on the bench's STATUS read race and release-write phase
cover (run 049, ``signoff/pending``), and with them gate simulation of those
four runs on both netlists, coverage and the mutant draw, which need every
run to pass first. The own checks pass: the four-state check, the floorplan
check (starting utilization 51.00% in the frozen outline), the scan shift
simulation (24 chains, 2,520 shift cycles), the target check, the spare cell
check (45 groups, 675 cells, 1.65%), the pin check (0 of 390 differ) and the
corrector bench.

::

    check_targets: SLVT share 1.29 % (529 of 40948 instances), limit 28 %
    check_targets: core clock skew 38.6 ps, limit 80 ps
    check_targets: setup slack func SS +41.5 ps, at least +16.0 ps
    check_targets: hold slack func FF +10.4 ps, at least +10 ps
    check_targets: 1863 hold class cells (hold buffers, port delay and port hold cells), at most 1900

Against release 2.0.1
---------------------

The 1.1 GHz figures are those of run 044. The workload ran at 0.795 ns, its
window from 116,082 to 140,450 ns (132,728 to 160,590 ns at 0.909 ns).

=============================== ================ ================
figure                          1.1 GHz, run 044 1.25 GHz, run 050
=============================== ================ ================
setup, func and bist, SS        +29.2 ps         +41.5 ps
setup, shift and capture, SS    +330.3 ps        +321.3 ps
hold, every mode, FF            +10.5 ps         +10.4 ps
core clock skew                 41.1 ps          38.6 ps
clock slew                      56.2 ps          52.6 ps
port skew                       11.9 ps          17.6 ps
power at the workload           53.22 mW         60.05 mW
macros                          40.73 mW         45.40 mW
outside the macros              12.49 mW         14.65 mW
leakage                         1.63 mW          1.62 mW
static drop, worst rail         0.74%            0.84% (5.28 mV)
synthesized cells               35,554           36,991
placed cells                    39,667           40,937
hold class cells                1,539            1,863
SLVT instances                  1,103 (2.78%)    529 (1.29%)
wire length                     274,835 um       284,694 um
utilization after routing       54.33%           54.74%
throughput (two lanes)          8.807 Gsample/s  10.069 Gsample/s
=============================== ================ ================

Cells by class
--------------

From the final DEFs, by ``scripts/cell_classes.py``:

============= ======= ========
class         1.1 GHz 1.25 GHz
============= ======= ========
logic         34,538  36,003
setup repair  2,297   1,788
hold          1,539   1,863
clock tree    605     595
spare         675     675
revision      24      24
tap           5,363   5,363
fill          73,317  75,545
no fill, tap  39,678  40,948
============= ======= ========

The logic includes the gate copies. Synthesis at 800 ps writes 1,437 more
cells than at 1.1 GHz, and setup repair then adds 509 fewer.

Setup by class
--------------

``make setup-classes GRADE=1250 TIMING_WINDOW=100000`` on sign-off's SS
parasitics, func (bist reads the same worst paths):

================= ========= =========================================================
class             worst     path
================= ========= =========================================================
the rest          +41.4 ps  u_regs.ctu_cols[1] -> u_accum.ctu_addr[10]
lanes             +41.8 ps  g_lane[0] column_pair[0][4] -> coefficient_high[0][14]
fitter            +45.3 ps  u_fitter.multiplier[4] -> partial_0[21]
port              +53.0 ps  u_seq.gap_count[14] -> scan_out[5]
clock gate enable +94.3 ps  u_regs.ctu_rows[0] -> u_fitter.clockgate$_7_copy_3/ENA
macro write       +357.3 ps u_ctu_ram_0.chip_enable -> u_ctu_ram_0.u_ram/ce_in
scan shift        +439.1 ps u_fitter.multiplier[8] -> u_accum.xx_partial_low[16]/SI
macro read        +485.0 ps u_plan_ram.u_ram -> u_plan_ram.rdata[36]
================= ========= =========================================================

The worst paths of the lanes, the fitter and the rest run 14 to 16 cells, 389
to 541 ps of them in LVT, 0 to 29 ps in SLVT. The enable paths keep +94.3 ps
(+69.1 ps at the clock tree stage, +138.3 ps at placement with ideal clocks),
so the loss from placement to the tree was 69 ps on the grade, within the
110 ps margin that synthesis kept.

Instances by threshold voltage
------------------------------

============ ====== ===== ===== ======
instances    RVT    LVT   SLVT  all
============ ====== ===== ===== ======
logic, 1.1   35,500 3,064 1,103 39,667
logic, 1.25  34,158 6,250 529   40,937
registers    11,710 0     0     11,710
clock gates  407    0     0     407
============ ====== ===== ===== ======

Registers, latches and clock gates stay RVT in both grades. Synthesis at
800 ps maps 17% of its cells to LVT, and setup repair takes LVT before SLVT,
so the grade has half the SLVT cells of the 1.1 GHz layout.

Power by class and unit
-----------------------

``make power-record GRADE=1250`` with run 044 as reference, in mW:

=================== ======= ======== ======
class or unit       1.1 GHz 1.25 GHz change
=================== ======= ======== ======
sequential          6.484   7.444    +0.960
clock network       3.793   4.404    +0.611
combinational       2.218   2.801    +0.583
all outside macros  12.495  14.649   +2.154
lanes, each         2.9     3.4      +0.55
clock tree buffers  3.003   3.491    +0.488
accumulator         1.061   1.228    +0.167
SRAM wrappers       1.027   1.169    +0.142
=================== ======= ======== ======

The power outside the macros rises 17.2% for a clock 13.6% faster, within
the goal of 16.3 mW. The leakage stays at 1.62 mW, since the grade has fewer
setup repair cells (1,788 against 2,297) and fewer SLVT cells. The macros
take 45.40 mW, 11.5% more, their Liberty power following the clock.

Hold class by endpoint class
----------------------------

``make hold-record GRADE=1250`` on sign-off's FF parasitics:

===================== ======= ======== ===================================================
class                 1.1 GHz 1.25 GHz cause of the change
===================== ======= ======== ===================================================
scan shift            275     302      the grade's chain order over a tree 3 ps later
ports                 657     762      76 sample and encoder inputs topped up with
                                       HB1xp67 where release 2.0.1 took one HB4xp67 on 25;
                                       the tree stage's port cells keep 20 ps of setup
macro inputs          538     724      677 SRAM inputs miss before repair against 441;
                                       banks 1, 4 and 5, whose macro clocks come 6.5 to
                                       8.1 ps after their wrappers at FF, take 71 to 82
                                       cells each; the 5 ps guard of the SRAM inputs
                                       adds 27
crossings, scan modes 7       6
functional            62      69       skew between gate copies
all                   1,539   1,863    bound 1,900
===================== ======= ======== ===================================================

Clock arrivals and tester rules
-------------------------------

Sign-off's mean arrivals in ps, the same in all four modes:

=========== ============== ============== ==========
clock       run 044        run 050        change
=========== ============== ============== ==========
clk         205.9, 133.4   208.8, 136.5   +2.9, +3.1
reg_clk     218.5, 116.2   220.9, 118.9   +2.4, +2.7
tck         198.6, 126.2   202.2, 128.1   +3.6, +1.9
=========== ============== ============== ==========

Every mean lies within 5 ps of release 2.0.1's at SS and FF. The tester rules
(``make tester-hold GRADE=1250``): sample 241.9 ps (234.2, +7.7), encoder
226.2 ps (236.1, -9.9), register 244.7 ps (245.0, -0.3). The sample and
encoder rules move more than 5 ps, with the latest register of each group,
and are published in the integration notes.

Target check on a bad input
---------------------------

The target check was run on copies of this run's report with the setup slack
of func at SS set to 15.5 and 17.0 ps. With the grade's design description it
fails at 15.5 ps ("setup slack +15.5 ps in func at SS is under +16.0 ps") and
passes at 17.0 ps, and with the 1.1 GHz description it fails at 17.0 ps
against +18.2 ps. With a hold bound of 1,800 it fails on this run's 1,863
cells.

What failed or went unchecked
-----------------------------

* The bench, gate simulation, coverage and mutants are open at the grade's
  clock, as above. At 0.909 ns the same RTL and bench pass them (run 044).
* The DRC deck checked its default draw of windows (run 051 adds draws).
* The four unit spare groups and the twelve revision bits' tie cells are
  placed by the grade's own placement, next to the logic that they serve, so
  they stand elsewhere than in release 2.0.1; the 41 grid spare groups are
  where they are in release 2.0.1.
* SRAM figures rest on typical views; there are no antenna rules; LVS
  extracts no device.
