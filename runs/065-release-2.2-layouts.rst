065 Release 2.2 layouts and their sign-off trials
=================================================

Both grades were laid out from the release 2.2 sources with the flow of
release 2.1's bases (commit 2cb085a), then signed off with ``--record`` and
the own checks. Sign-off passed at 1.25 GHz on the first layout. At 1.1 GHz
the first layout missed in the gate-level runs and on the hold aim, and it
took a bench mend and a third trim guard. The figures below are those of the
final trial, which the release run repeats (run 066).

Gate-level runs from a random start
-----------------------------------

The first 1.1 GHz sign-off failed one check::

    FAIL  gatesim      14 of 24 items passed, 1654 s
        fail final/test=workload: fails from seed3: BENCH FAIL, after: 66112.024 ns ERROR frame position 0 CTU 0: word satd 0 bits 0 nz 0, expected satd 58134 bits 923 nz 189
        fail final/test=bist: fails from seed3: BENCH FAIL, after: 4887.100 ns ERROR BIST_STATUS 0x00000002 before any BIST run
        fail final/test=regs: fails from seed3: ... register 0x008 reads 0x00000080, served at clk edge 250 or 251

Every run of the final netlist from the third random start found the BIST
running from about edge 250 (STATUS bit 7) and the banks overwritten. The
synthesized netlist and the other starts passed. The bench released ``rst_n``
after 16 clk edges, while its TMS reset was still walking the TAP to
Test-Logic-Reset. A walk that starts in a DR state with BIST_CONTROL selected
passes Update-DR and writes the start bit, and a start seen after the reset
begins a run. This is the case that the integration notes guard against by
holding ``rst_n`` low until after the fifth TCK edge of the first TMS reset.
The symptoms fit that case, and the new netlist's random start can meet it
where the earlier netlists' did not. No waveform of it was traced. The bench
now keeps that rule (commit a7a4b07). With it, the gate-level check
of the same netlist passes 24 of 24, and the twelve runs pass on the RTL at
0.909 and 0.795 ns.

Hold at 1.1 GHz
---------------

The first 1.1 GHz layout signed off with +8.7 ps of hold at FF, against the
grade's aim of +10 ps::

    hold/func/FF  0.008652 ns (at least 0), u_accum.stage_sums[1][40]$_DFF_P_/QN to u_accum.stage_sums[2][40]$_DFF_P_/D

The path is one inverter between two stages of the accumulator's update
pipeline, with 31 ps of clock skew between them. The trim stage tops up
register inputs whose hold at FF lies below the margin plus a guard of 2 ps,
measured on the route stage's extraction. It did not reach this input, and
the flow's own timing after the trim read 11.7 ps where sign-off read 8.7.

============================= ============ ================ ============== =============
register guard (trim stage)   inputs       flow, after trim sign-off hold  hold class
                              topped up    (hold at FF)     at FF          cells
============================= ============ ================ ============== =============
2 ps                          134          +11.7 ps         +8.7 ps        about 1,656
3 ps                          211          +11.7 ps (the    not run        about 1,733
                                           same path)
4 ps (kept)                   304          +13.5 ps         +11.0 ps       1,826
============================= ============ ================ ============== =============

With 3 ps the path was still above the floor on the route stage's extraction,
and after the trim's legalisation and reroute it read 11.7 ps again, so that
trial stopped before sign-off. With 4 ps the hold aim is met, and the grade
holds 1,826 hold class cells against the aim of 1,800 that the release 2.0
record set. ``check_targets`` fails on it, and it stands in
``signoff/pending``. The 1.25 GHz grade keeps its guards. Its final DEF is
the same before and after the change (sha256 05f97a18).

Results against release 2.1
---------------------------

Release 2.1's figures are those of its base layouts (runs 044 and 050), which
its metal-only change kept.

=============================== ============== ============== ============== ==============
figure                          1.1 GHz, 2.1   1.1 GHz, 2.2   1.25 GHz, 2.1  1.25 GHz, 2.2
=============================== ============== ============== ============== ==============
sign-off                        PASS           PASS, 28       PASS           PASS, 28
setup at SS, func and bist      +29.2 ps       +26.9 ps       +41.5 ps       +36.4 ps
hold at FF, every mode          +10.5 ps       +11.0 ps       +10.4 ps       +10.9 ps
core clock skew                 41.1 ps        37.4 ps        38.6 ps        37.0 ps
synthesized cells               35,554         36,638         36,991         38,068
placed cells                    39,667         40,852         40,937         42,206
hold class cells                1,539          1,826          1,863          1,759
SLVT share                      2.78%          3.04%          1.29%          1.27%
power, total                    53.22 mW       53.18 mW       60.05 mW       59.78 mW
power outside the macros        12.49 mW       12.45 mW       14.65 mW       14.37 mW
static drop (estimate)          0.74%          0.75%          0.84%          0.85%
wire length                     274,835 um     280,264 um     284,694 um     286,357 um
coverage, lines and branches    98.4%, 97.6%   98.4%, 97.6%   98.4%, 97.6%   98.4%, 97.6%
mutants caught, all and control 28/30, 17/20   28/30, 17/20   28/30, 17/20   28/30, 17/20
=============================== ============== ============== ============== ==============

Synthesis gives 1,084 cells more at 1.1 GHz and 1,077 more at 1.25 GHz than
for the release 2.1 RTL. The accumulator gains 56 cells for its two new
flip-flops and their gates. Most of the rest is lane 0, whose RTL did not
change, mapped with 881 more cells and more LVT (14.5% of the netlist against
12.0%). The lanes hold the design's worst setup paths. Why the synthesis tool
maps lane 0 differently for a change elsewhere in the flat netlist was not
traced. The netlist's equivalence with the RTL is proved in sign-off (11,707 registers).

Both grades pass the four-state check, the floorplan check (24 chains of 488
flip-flops), the scan shift simulation, the spare check (675 spare cells, all
free), the pin check against release 1.3 (0 of 390 differ), the corrector
bench on the patched copy, the wrap run (38,012,154 cycles at 0.909 ns and
38,012,377 at 0.795 ns) and the one-block wrap run. ``check_targets`` passes
at 1.25 GHz and fails at 1.1 GHz on the hold class alone.

The DRC deck of each sign-off ran on a draw of 76 of the die's 378 windows,
which sign-off takes as its DRC check. The other windows were not checked.

The 1.25 GHz layout is drawn in ``runs/065-layout-1250.png`` as the README's
picture draws the 1.1 GHz one, with the spare groups and revision cells
marked.
