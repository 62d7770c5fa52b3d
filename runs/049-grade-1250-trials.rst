049 Trials of the 1.25 GHz grade
================================

Four layouts of the grade were built from synthesis to the final database
with ``make layout GRADE=1250`` (8 threads), each judged at placement and at
the clock tree stage before it was routed. The second was timed by sign-off
(``--only slack,clocks,electrical``), and the third went through the whole
sign-off. The 1.1 GHz grade was rebuilt
from the same tree in ``build/``, and its final DEF is identical to run 044's
(sha256 06ade8f2...).

Synthesis
---------

The first synthesis at 800 ps read no constraints: the grade's mode file
sources the shared one from ``constraints/``, and the synthesis tool reads
sourced files only from the folders that it is given. It warned that it could
not read ``constraints/func.sdc``, gated nothing (no enable was timed) and
wrote 45,883 cells. With ``constraints/`` given as a folder to read, it gates
7,374 bits in 945 gates with the 110 ps margin, as at 1.1 GHz, and writes
37,002 cells (35,565 at 1.1 GHz), 17.0% of them LVT (0.3% without the clock,
2.3% at 1.1 GHz), and its estimate of the layout meets 800 ps with 14 ps to
spare. The tool's lines are in the tools notes (``tools/log_excerpts.rst``).

Trials
------

================================ ============ ============ ============ ============
figure (flow's own timing, ps)   trial 1      trial 2      trial 3      trial 4
================================ ============ ============ ============ ============
placement, ideal clocks          +48.5        +48.5        +48.5        +48.5
worst enable, ideal clocks       +138.3       +138.3       +138.3       +138.3
clock tree stage, before repair  -85.4        -85.4        -85.4        -85.4
clock tree stage, repaired       +2.3         +1.9         +34.0        +34.0
worst enable at the tree, SS     +68.7        +68.7        +69.1        +69.1
routed, extracted                +16.9        +15.9        +34.8        +34.8
final, setup SS                  trim failed  +4.5         +34.8        +34.8
final, hold FF                   -            +11.3        +12.0        +12.0
port delay cells (tree stage)    269          269          230          230
ports topped up (trim)           -            83, HB4xp67  76, HB1xp67  76, HB1xp67
hold class cells                 -            1,849        1,836        1,863
SLVT instances                   -            510          529          529
================================ ============ ============ ============ ============

Trial 1 used the 1.1 GHz settings with setup repair taking LVT before SLVT.
The trim stage stopped when it put a swapped port delay cell back, with an
error that the cell is dont_touch (``tools/log_excerpts.rst``). The port
chain's cells are dont_touch from the clock tree stage, and only the
removal step freed them. The stage now frees the chain before the swaps and
fixes it again after the removals. No port of the 1.1 GHz grade reaches
either step, so its layout does not change.

Trial 2 aimed the root delays at both corners. Sign-off passed setup and hold
on it, but at +1.2 ps on a sample input::

    smp_data[155] (in)                          0.6794
    port_buffer_18610478/Y (BUFx2_ASAP7_75t_R)  0.7162
    port_delay_15511670/Y (HB4xp67_ASAP7_75t_R) 0.8296
    port_hold_5313205/Y (HB4xp67_ASAP7_75t_R)   0.9440
    u_input.port_data[155]$_DFF_P_/D            0.9441   data arrival time
                                                0.0011   slack (MET)

54 sample inputs stood below +30 ps, every one with a second HB4xp67 from the
trim stage's top-up, which took 114 ps at SS for some 10 ps of hold at FF.
The register paths had +29.3 ps and more. Hold at FF was +9.8 ps, below the
aim of +10 ps.

Trial 3 sets the repair margin to 20 ps (``setup_margin`` in
``flow/settings_1250.tcl``), so that the clock tree and routing stages aim
past the +16 ps that sign-off asks for, and every port that takes a delay
cell keeps that much setup. The trim stage's port top-up takes HB1xp67, and
only where setup keeps 55 ps (the margin and one HB1xp67 with its wire), and
ports below 40 ps give up delay. The tree stage then put one HB4xp67 on each
of 230 ports (as at 1.1 GHz), and the repair brought setup from -85.4 to
+34.0 ps.

Clock arrivals at the tree stage
--------------------------------

==================== ============== ============== ==============
clock                run 044        trial 3        change
==================== ============== ============== ==============
clk, SS and FF       213.3, 138.1   217.1, 142.0   +3.8, +3.9
reg_clk, SS and FF   224.6, 118.7   224.5, 120.5   -0.1, +1.8
tck, SS and FF       202.0, 128.5   204.0, 129.6   +2.0, +1.1
==================== ============== ============== ==============

The ``clk`` tree takes no root delay in either grade, and the grade's tree
comes 3.8 ps later with 37 gate copies split for slew (25 at 1.1 GHz). The
``reg_clk`` search, aimed at both corners, took five cells where run 044
took four, and keeps both corners within 2 ps of run 044.

Whole sign-off of trial 3
-------------------------

Trial 3 went to the whole sign-off. Setup came to +41.5 ps at SS in func and
bist, the power outside the macros to 14.65 mW, the skew to 38.6 ps and every
mean arrival to within 3.6 ps of run 044's, but hold at FF to +9.4 ps, under
the aim of +10 ps, on the write data of one CTU bank::

    0.0094 u_ctu_ram_1.write_data[45]$_DFF_P_ -> u_ctu_ram_1.u_ram (wd_in[45])

The flow's extraction read 13.2 ps there. Over the 50 SRAM inputs below
16 ps it read 2.6 ps more than sign-off on average and 3.9 ps at most, and
over all other inputs 0.8 ps on average, so the trim stage's guard of 2 ps
(``register_top_up_guard``, set on run 044) does not cover the SRAM inputs of
this layout. Trial 4 gives them a guard of 5 ps of their own
(``macro_top_up_guard``), which puts one HB1xp67 on each of 27 more inputs
(165 top-ups in place of 138, hold class 1,863). Its sign-off is run 050.

The bench failed four of its twelve runs at the grade's clock (0.795 ns),
and with them gate simulation, coverage and the mutant draw::

    FAIL  bench        13 of 17 items passed
          fail run/test=regs: BENCH FAIL ...
          fail run/test=dr3, run/test=dr8, run/test=geometry: BENCH FAIL ...
    20393.300 ns ERROR STATUS 0x00000030, geometry refused flag expected 1

``make status-read`` runs one of them on the RTL with a probe of the STATUS
reads that the core serves, the frame-start blocks that it takes and the
commits that it makes. In test=regs the read was served at clk edge 25605,
the frame-start block taken at 25650 and the commit made at 25651, and the
bench saw the acknowledge at 20393.3 ns, after the commit. The bench takes a
read's value against its model at the acknowledge, some 38 ns after the core
served it, so a frame start in that window gives a false miss. The RTL returns
the flag as it stood at the serving edge, as the interface states (*Nickeline-RC
interface*, section Plan end registers). test=dr3, test=dr8 and test=geometry
fail the same way, and test=dr8 also on its own cover of four release writes,
which meet the report pipeline in phases 1110 only at a ``reg_clk`` to ``clk``
ratio of 5.03. The bench is locked from release 2.0, so these stay as listed
misses in ``signoff/pending``.

What failed or went unchecked
-----------------------------

Trial 1 has no final database. The sign-off of trial 2 was stopped in its
clock check once its slack had been read.
