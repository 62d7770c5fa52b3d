019 Port trim on the routed layout
==================================

A new stage between routing and the final stage (``flow/trim.tcl``, database
``5_1_trim``) works on the routed layout with the routing stage's extracted
parasitics, loaded for each scene. It takes every input port whose functional
setup at SS is under 25 ps in the flow's own timing. Along the port's chain
of buffers it first swaps each RVT or LVT cell for its SLVT twin, which keeps
the footprint and the wires and gives more FF delay for its SS delay, and
times the port again after each swap. It then removes cells from the register
end, on the delays of the port's worst paths. Each step stops once the port's
setup reaches the threshold, and none takes the port's hold at FF, in every
mode, below the repair margin of 10 ps plus a guard of 0.5 ps. The nets that
lost a cell are routed again incrementally, and the rows are filled again.

A first version removed cells only, with a guard of 3 ps and no stop on
setup. It left three ``smp_mark`` ports short by up to 2.6 ps in sign-off,
because their only non-SLVT cell (an RVT HB1xp67) cost more hold than the
guard allowed, and it took ``qp_req_ctu[6]`` from 67.8 to 10.7 ps of hold for
setup that it did not need. A guard of 2 ps left ``smp_data[6]`` 0.14 ps
short, one SLVT cell (8.4 ps at FF) from passing. The stage now stops on
setup and uses a guard of 0.5 ps, which the removals' estimates kept to
within 0.4 ps for SLVT cells.

==================================== ============ ============
figure                               run 018      run 019
==================================== ============ ============
ports trimmed                        \-           117
cells swapped to SLVT                \-           117
cells removed                        \-           81
setup WNS, func, SS, flow (ps)       -2.6         +12.8
hold WNS, every mode, FF, flow (ps)  +10.6        +10.6
setup slack, func and bist, SS,      -14.7        +0.6
sign-off (ps)
hold slack, every mode, FF,          +9.5         +9.5
sign-off (ps)
setup endpoints missed, sign-off     87           0
cells (fill, decap, taps left out)   57,130       57,049
SLVT share                           10.8%        10.8%
router violations                    0            0
==================================== ============ ============

The sign-off figures come from its timing checks alone
(``--only corners,parasitics,slack,clocks,electrical``), which pass. The
worst setup path is ``smp_data[82]`` at +0.6 ps, whose hold at FF is 17.8 ps:
removing one more SLVT cell would take it below the floor. The hold figure of
+9.5 ps is set by untrimmed sample ports (``smp_data[15]``), which the
routing stage's repair left at 10.6 ps in the flow's timing, as in run 018.
The flow's own setup reads about 12 ps high on the sample ports, since it
times both corners in one session and counts the sample budget from another
register than sign-off does (see run 018). The stage's threshold of 25 ps
allows for that.
