018 Registers without a function removed
========================================

The RTL lost 66 register bits that served no function (review finding W-4 in
the design review notes): constant cost bits and a constant bit of each
square, low bits that every output of a butterfly shares, copies of a sign or
of another register, and product bits that nothing reads. Synthesis had still
built 54 of them as flip-flops. The die stays at the outline of the RTL freeze
(134.46 x 268.92 um), which the floorplan now sets from its settings instead
of the measured area. The layout was built by ``make layout`` on the same
flow as run 014.

==================================== ============ ============
figure                               run 014      run 018
==================================== ============ ============
synthesized cells                    47,006       46,583
registers                            11,666       11,612
starting utilization                 53.05%       52.91%
setup WNS, func, SS, flow (ps)       +1.9         -2.6
hold WNS, every mode, FF, flow (ps)  +10.9        +10.6
cells (fill, decap, taps left out)   57,954       57,130
router violations                    0            0
==================================== ============ ============

Sign-off's timing checks alone (``--only corners,parasitics,slack,clocks,electrical``)
failed setup in func and bist at SS on 87 sample port registers:

::

    fail setup/func/SS: -0.014681 ns (at least 0), smp_data[62] to u_input.port_data[62]$_DFF_P_/D; 87 of 24462 endpoints miss, by 0.9358 ns in all

The same ports kept 22 to 26 ps of scan-mode hold at FF, twice the repair
margin. Their chains carry 20 SLVT port delay cells from the clock tree stage
and one RVT hold buffer (27.5 ps at SS) that the routing stage's hold repair
put in on global-route parasitics. After detailed routing the hold that the
buffer was added for was no longer short. Two further causes make the flow's
own setup figure read high on these ports: it times both corners in one
session, so the register nearest the mean clock arrival, from which the
sample budget counts, is picked across both corners, and on this layout that
register's late arrival at SS is 209 ps against the 222 ps of sign-off's
pick, a 13 ps difference. The sample port registers also came out 8 ps later
at FF than in run 014 (140 against 132 ps mean), which needs 8 ps more
delay at FF in the tester's hold check against the clock pin.

Run 019 adds a stage between routing and the final stage that takes the
spare delay out of routed port paths with short setup.
