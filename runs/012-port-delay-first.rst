012 Port delay ahead of hold repair, SLVT port buffers
======================================================

Run 011 left the sample port registers 10.8 ps short of scan-mode hold at FF.
On ``smp_data[1]`` the functional hold repair had put three RVT buffers on the
port path before the port delay step ran, and they took 120.6 ps of SS delay
for 49.3 ps at FF. The port buffer itself, an RVT BUFx2, took 35.7 ps at SS
for 14.5 ps at FF.

The port delay step now runs ahead of every hold repair, so the port paths are
padded with SLVT BUFx2 cells alone, which also meet their functional hold. The
port buffers are SLVT BUFx2. Both changes apply to every port.

==================================== ============ ============
figure, after routing                run 011      run 012
==================================== ============ ============
clk mean arrival, SS, tree stage     226.1        222.9
setup WNS, func, SS (ps)             +2.1         -3.3
setup TNS, func, SS (ps)             0            -6.3
hold WNS, func, FF (ps)              +12.0        +12.0
hold WNS, scan modes, FF (ps)        -10.8        +4.8
hold TNS, scan modes, FF (ps)        -1,191.5     0
port delay cells                     3,158        4,635
cells (fill, decap, taps left out)   56,878       57,676
SLVT share                           8.4%         11.0%
router violations                    0            0
==================================== ============ ============

Every scan-mode hold check now meets. The four setup misses are sample port
paths to ``u_input.port_data*``, where the hold repair at global route added
one RVT BUFx2 (27.7 ps at SS) to a chain of 19 delay cells. Without it that
path has 24 ps of setup and misses hold by 8 ps at FF, so the window that the
two checks leave is only some 15 ps wide after routing. Routing made FF hold
about 14 ps worse and SS setup about 13 ps better than the clock tree stage's
estimate, because the routed clock wires are slower than estimated. The next
run shortens the tree once more to widen the window.

The figures are the flow's own, on the extracted parasitics. No sign-off run
was made on this layout.
