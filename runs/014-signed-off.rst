014 Scan enable repair, whole sign-off passes, RTL freeze
=========================================================

The clock tree and routing stages now repair the ``scan_en`` tree with its
case value released, as the placement stage did, and the final stage reports
its slew and capacitance in ``violators_scan_en.txt``. That report is empty
on this layout. Nothing else changed from run 013, and the layout was built
by ``make layout`` from the files of commit 9058d4b.

==================================== ============ ============
figure, after routing (flow)         run 013      run 014
==================================== ============ ============
setup WNS, func, SS (ps)             +2.4         +1.9
hold WNS, func, FF (ps)              +10.8        +11.1
hold WNS, scan modes, FF (ps)        +10.6        +10.9
``scan_en`` pins over 0.32 ns slew   27           0
cells (fill, decap, taps left out)   57,943       57,954
SLVT share                           10.7%        10.7%
router violations                    0            0
==================================== ============ ============

The whole sign-off run on this layout (``make signoff``, with ``--record``)
ends in ``SIGNOFF PASS``, and the project's own checks pass after it. The key
lines are in the sign-off excerpt, and the figures in ``signoff.csv``.

==================================== ============ ============
sign-off figure                      run 009      run 014
==================================== ============ ============
setup slack, func and bist, SS (ps)  +18.9        +8.6
hold slack, func and bist (ps)       +7.5 (FF)    +11.0 (FF)
hold slack, shift and capture (ps)   -243 (SS)    +11.0 (FF)
clock latency, SS (ps)               309          221
clock skew (ps)                      54.3         36.7
static drop, worst rail              0.73%        0.87%
power at the workload (mW)           61.65        62.12
placed cells                         55,205       57,954
==================================== ============ ============

Sign-off leaves some things unchecked, which its notes state: 113 of 35,996
compare points of the RTL check rest on random simulation; the DRC deck ran
on 76 of the die's 378 windows; LVS traces the metal to the cells' pins and
extracts no device; every path and power figure that touches an SRAM macro is
an estimate, since the macro views are typical only. The clock latency is
sign-off's figure, the latest of the three clocks' mean arrivals (``reg_clk``
in this run; ``clk`` alone arrives at 199.8 ps).

RTL freeze
----------

No report, review finding or failing test asks for a further RTL change, so
the RTL is frozen at commit 9bd5f37, the last commit that changed ``rtl/``.
At 53% starting utilization the frozen netlist (47,006 cells) gives a die of
134.46 x 268.92 um, 36,159 um2, with a core of 132.30 x 266.76 um. Later RTL
changes need a reason from a report, a review or a failing test.
