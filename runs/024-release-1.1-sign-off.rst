024 Release 1.1 layout, whole sign-off
======================================

The layout of run 024 was built by ``make signoff`` in a clean checkout of
commit e63cf87, which holds the scan-mode constraints of run 023 and the port
trim stage that tops up routed port hold. The RTL, the testbench, the
floorplan and the die are those of release 1.0. The whole sign-off run
(``--record``) ends in ``SIGNOFF PASS``, 28 checks passed, and the project's
own checks pass after it. The key lines are in the sign-off excerpt and the
figures in ``signoff.csv``. The same layout built in the working tree has an
identical final DEF.

The port trim stage added one port delay cell to 27 inputs (two sample and 25
register port inputs) whose routed hold at FF lay below 12.0 ps, plus 0.8 ps
for the FF reference register on ``clk``. It trimmed no port, since none has
less than 25 ps of setup. The flow's hold at FF went from +9.2 to +11.0 ps and
sign-off's from +8.0 ps (run 023) to +9.8 ps.

Before and after
----------------

==================================== ============ ============
figure                               run 020      run 024
==================================== ============ ============
placed cells                         57,049       52,989
cells of the synthesized netlist     46,290       46,271
repair buffers (rebuffer, slew)      2,605        2,652
hold repair cells                    2,740        2,415
port delay cells                     4,546        735
port buffers                         304          304
clock buffers and macro clock cells  204          251
clock gate copies                    334          335
scan output buffers, lockup latches  26           26
cell area (um2)                      8,600        8,296
utilization after routing            58.3%        57.4%
wire length (um)                     290,978      297,983
vias                                 503,024      499,608
SLVT share                           10.84%       2.22%
power at the workload (mW)           62.33        62.29
leakage (mW)                         2.02         1.65
clock network (mW)                   5.32         5.74
combinational cells (mW)             4.65         4.17
static drop, VDD and VSS             0.77, 0.76%  0.76, 0.77%
clock skew, latency at SS (ps)       38.1, 222    38.2, 220
==================================== ============ ============

The cell classes are counted by instance name in the final DEF, fill, decap
and tap cells left out. The netlist's own cells differ by the cells that the
repairs resized into buffers or removed.

Hold and port cells by the timing endpoints that their outputs reach
(``make paths``):

================ ===================== =====================
protects         run 020               run 024
                 hold, port delay      hold, port delay
================ ===================== =====================
macro inputs     690, 0                1,055, 0
ports            879, 4,546            280, 735
scan paths       1,140, 0              1,034, 0
other            31, 0                 46, 0
all              2,740, 4,546          2,415, 735
================ ===================== =====================

The port cells fell from 5,425 to 1,015. The sample and encoder ports keep
708 delay cells from the clock tree stage on 230 ports (one to four each), and
the trim stage added 27 on sample and register port inputs. Their hold at FF counts from the early arrival of the
reference register (121.4 ps) to the late arrival of the port register (up to
143.8 ps), plus 8 ps of uncertainty and the hold time, which a port buffer
alone does not cover. The macro inputs took 365 more hold cells. The macros are
clocked 11 to 22 ps ahead of the registers that drive their inputs at FF and
``u_plan_ram`` 0.3 ps behind (5 to 25 ps and 4.7 ps ahead in run 020), so the
new tree and placement give them less room. The wire length grew by 2.4% on
a placement with 4,060 fewer cells, which was not investigated further. The
clock tree came out with 229 buffers against 182, because the tree builder
cut part of the sinks into smaller clusters on the new
placement: its leaf nets with 25 or more sinks were 148 with 31 sinks on
average, against 102 with 46 in run 020 (fanout distribution of the clock
tree stage's log). The tree settings are unchanged, and the reason for the
smaller clusters was not looked into.

Slack by class
--------------

=================== ============ ============ ============ ============
class               setup func   setup func   hold FF      hold FF
                    SS, run 020  SS, run 024  run 020      run 024
=================== ============ ============ ============ ============
sample ports        +0.6         +180.9       +9.5         +9.8
encoder ports       +13.5        +326.7       n/a          n/a
register port       +1,468.5     +1,905.9     n/a          +11.1
resets (scan, FF)   n/a          n/a          +45.0        +84.2
fitter              +34.2        +35.9        +22.0        +17.9
other registers     +45.9        +45.9        +12.1        +16.7
scan shift          n/a          n/a          +10.3        +10.2
macro write         n/a          n/a          +11.2        +12.1
=================== ============ ============ ============ ============

Port setup is sign-off's worst slack from each group's inputs at SS, read from
its timing tables. The other figures are from ``make paths`` on sign-off's
parasitics and constraints, and n/a marks a class that its tables do not
reach within 50 ps of the worst. The reset figure of run 020 is of the same
layout timed with its own constraints, since both releases time the resets at
the pin in the scan modes.

Worst paths
-----------

``make paths`` (parasitics of this run) agrees with sign-off in every mode and
corner, and every port budget counts from sign-off's register.

::

    setup, func, SS: ten worst endpoints
      slack class    startpoint                            endpoint
       35.8 fitter   u_fitter.multiplier[18]               u_fitter.partial_2[19]/D
       39.2 fitter   u_fitter.multiplier[18]               u_fitter.partial_2[18]/D
       42.0 fitter   u_fitter.multiplier[18]               u_fitter.partial_2[16]/D
       42.6 fitter   u_fitter.multiplier[2]                u_fitter.partial_0[24]/D
       45.9 other    g_lane[1].u_lane.column_pair[0][0]    g_lane[1].u_lane.coefficient_high[2][15]/D
    hold, every mode, FF: ten worst endpoints
        9.8 port     smp_mark[2]                           u_input.port_mark[2]/D
        9.9 port     smp_mark[4]                           u_input.port_mark[4]/D
       10.2 scan     u_alloc.step_log_bits[10]             u_alloc.product_low[15]/SI
       10.6 port     smp_data[68]                          u_input.port_data[68]/D
    hold endpoints of rst_n and reg_rst_n, shift and capture, FF
       slack start      endpoint                               clock    data
        84.2 rst_n      u_reset_sync.u_sync.meta/D             146.6   234.2
        94.2 reg_rst_n  u_regs.u_front_reset.u_sync.meta/D     127.9   231.7
        95.4 reg_rst_n  u_regs.u_crossing_reset.u_sync.meta/D  148.6   257.2

Functional setup at SS is set by register paths, the fitter's multipliers and
the lanes' transform, as expected once the port chains are gone. The worst
hold endpoints are sample ports at the repair margin, where the trim stage
left them. The resets have no functional hold check (asynchronous inputs into
synchronizers), and in the scan modes they keep 84 to 95 ps at the pin.

Tester rule and clock arrivals
------------------------------

``make tester-hold`` on this layout and its SS parasitics times capture at SS
with each group's inputs changing at its rule instant against the pin:

::

    group     clock      latest_clock kind      change hold_slack
    sample    clk               223.9 rule       231.9       93.9
    sample    clk               223.9 trial      131.3       -6.7
    encoder   clk               213.1 rule       221.1      105.0
    encoder   clk               213.1 trial      131.3       15.2
    register  reg_clk           234.7 rule       242.7       75.2
    register  reg_clk           234.7 trial      121.5      -46.1

It failed, as it must, when the hold uncertainty given to it was -120 ps,
since the register port's inputs then change 114.7 ps after the edge. The
insertion table of *Chip integration* comes from ``make clock-arrivals`` on
the same layout and parasitics.

Hand-off views
--------------

``make handoff`` on the same layout (working tree, identical DEF) passed its
checks: the abstract has no signal pin under an obstruction of its own layer
and 223 pieces of drawn metal open, all of them pins' own wire within their
clearance. The router's pin access on the abstract alone found access points
across the edge for all 382 signal pins. On the release 1.0 abstract the same
run found 10 pins without an access point and fails. The written integration
constraints time the final database as the source ones do, to 0.05 ps, in
every mode and corner, and the scan description matches the stitching (24
chains of 483 and 484 flip-flops).

Not run
-------

No antenna check ran, since the kit has no antenna rules. LVS traced the
metal to the cells' pins and extracted no device. The SRAM views are typical
only, so every figure that rests on them is an estimate. 109 of 35,816
compare points of the RTL check rest on random simulation (108 in run 020).
The DRC deck of the whole run checked 76 of the die's 378 windows. The
further draws on this layout are in the record of run 027.
