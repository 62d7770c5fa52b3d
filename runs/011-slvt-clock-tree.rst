011 SLVT clock tree and registered report port
==============================================

Two changes opened the windows that runs 005 to 009 could not open. The
corrector now registers ``bits_valid`` and the report data at the port, so
``bits_valid`` ends on one register like every other input. The clk tree is
built from SLVT buffers, because the tester's hold on the sample ports in the
scan modes needs about one clock insertion delay on each port path, and the
450 ps functional budget leaves room for it only below some 260 ps at SS.

Two other tries on the placement of this run were left out. Copies of every
clock gate, one for each cluster of 24 registers driving them directly, took
one buffer level out of the gated branches and the mean arrival at SS from
305 to 288 ps, but the spread rose from 30 to 49 ps and a register clock pin
saw 196 ps of slew. The tree builder's own option to copy clock gates made
eleven copies and changed nothing in depth. With SLVT buffers alone the tree
kept its depth, its spread and its slew:

=================================== ============ ============ ============
tree on this run's placement        RVT          RVT, gate    SLVT
                                                 copies
=================================== ============ ============ ============
clk mean arrival, SS (ps)           304.9        288.2        226.2
clk mean arrival, FF (ps)           173.6        164.4        149.9
spread of arrivals, SS (ps)         30.1         49.4         23.2
worst register clock slew, SS (ps)  43.1         196.1        45.4
clock buffers                       369          213          285
=================================== ============ ============ ============

The sample ports and ``bits_valid`` are back among the ports that take port
delay cells, and the general hold repair no longer keeps away from their
nets. After routing:

==================================== ============ ============
figure                               run 009      run 011
==================================== ============ ============
setup WNS, func, SS (ps)             +12.4        +2.1
hold WNS, func, FF (ps)              +11.5        +12.0
hold WNS, scan modes, SS (ps)        -241.1       +34.2
hold WNS, scan modes, FF (ps)        -144.6       -10.8
hold TNS, scan modes, FF (ps)                     -1,191.5
scan-mode hold misses, FF            217          177
cells (fill, decap, taps left out)   55,205       56,878
SLVT share                           4.3%         8.4%
router violations                    0            0
==================================== ============ ============

``bits_valid`` now meets hold in both scan modes. The 177 misses are the
sample port registers, 10.8 ps short at FF. On ``smp_data[1]`` at the clock
tree stage the port path held 13 SLVT delay cells and three RVT buffers that
the functional hold repair had put in first. Those three took 120.6 ps of SS
delay for 49.3 ps at FF, where 7 SLVT cells would give some 59 ps, and the
RVT port buffer took 35.7 ps at SS for 14.5 ps at FF. The next run builds the
port delay before any hold repair and uses an SLVT port buffer.

The figures are the flow's own, on the extracted parasitics. No sign-off run
was made on this layout.
