029 Release 1.2, whole sign-off of both configurations
=======================================================

``make signoff`` in a clean checkout of commit fbb184c built the release 1.1
layout (final DEF identical to run 024's), the ECO on it, and signed off both
configurations, the ECO one with ``--record``. Both end in ``SIGNOFF PASS``
with 29 checks, and the release 1.1 record check finds all 21 figures within
run 024's. The own checks pass on both layouts. The last step of ``make
eco-signoff``, the held-request run, fails as listed in ``signoff/pending``,
so ``make signoff`` ends with an error there. The key lines are in the release
1.2 excerpt and the ECO's figures in ``signoff.csv``.

Before and after
----------------

==================================== ============== ==============
figure                               run 024        run 029 (ECO)
==================================== ============== ==============
registers                            11,612         11,665
cells of the synthesized netlist     46,572         46,734
placed cells                         52,989         53,291
cell area (um2)                      8,296          8,339
utilization after routing            57.4%          57.5%
wire length (um)                     297,983        304,902
vias                                 499,608        506,985
setup, func SS (ps)                  +35.9          +36.0
setup, shift and capture SS (ps)     +313.1         +312.8
hold, FF, every mode (ps)            +9.8           +10.0
power at the workload (mW)           62.29          62.37
sequential cells (mW)                11.65          11.70
clock network (mW)                   5.74           5.77
static drop, worst rail              0.77%          0.77%
clock skew, latency at SS (ps)       38.2, 220      38.2, 220
SLVT share                           2.22%          2.21%
scan chains                          20 x 484,      487, 23 x 486
                                     4 x 483
mutants (all, control)               28/30, 17/20   28/30, 19/20
line and branch coverage             98.4%, 97.5%   98.4%, 97.6%
==================================== ============== ==============

Release 1.1 mutants are drawn over all modules and release 1.2's over the
patched units alone, so the two rows count different draws. The worst setup
path stays in the fitter (``u_fitter.partial_2[19]``, +36.0 ps). The new
paths have more: the PLAN_END count +45.8 ps, the read multiplexer into
``u_regs.read_data`` +153.2 ps (a 909 ps bound across the register crossing).
Hold stays set by ``smp_mark[2]`` at FF. No cell of that path changed, and why
its slack moved by 0.2 ps was not investigated.

ECO goals
---------

The goals are derived from the patch's synthesized size, 375 cells (53 flops
and 322 gates):

================= ======== ========= =====================================================
figure            measured goal      derivation
================= ======== ========= =====================================================
cells_added       437      560       the patch's 375 cells, one leaf buffer, and at most
                                     one repair cell for every two patch cells
cells_removed     135      375       the dead logic that the patch's cells replace, which
                                     cannot outgrow them, and replaced shift-hold cells
cells_resized     0        0         start cells are locked and kept through repair
cells_moved       0        0         as above
nets_rerouted     1,131    1,500     about four nets for each patch cell: its own, those
                                     of the kept gates and flops that it reads, and the
                                     changed scan links
================= ======== ========= =====================================================

The 437 added cells are the 375 of the patch, the leaf buffer, and 61 repair
cells (36 in the first round, 25 in the second). Fill around the new cells is
redrawn and is not counted.

What failed or went unchecked
-----------------------------

* The held-request run fails: a write held high through ``reg_rst_n`` is
  served twice (design review W-8). It is the release 1.1 front end, and the
  fix needs a ``reg_clk`` flip-flop, which the ECO's patch does not add.
* Three mutants of the patched units survive with reasons from the RTL and
  not proofs (verification notes, Release 1.2).
* 107 of 35,975 compare points of the RTL check rest on random simulation.
* The DRC deck ran on 76 of 378 windows, as in run 024. Four further draws on the ECO
  layout are in run 032.
* No ``--release`` run was made from this checkout. Run 031 is the release run.
