054 Bench revision: register reads at their serving window, dr8 aimed
======================================================================

Release 2.0.1-1250 left four bench runs failing at the 1.25 GHz grade's bench
clock of 0.795 ns (run 050). The period sweep of run 055, run on that bench
(commit ee7d448, where ``tb/`` is still the release 2.0 bench), showed the
whole pattern: 63 of 72 runs passed, and every failure was one of two bench
defects.

=========== ======= ======= ======= ======= ======= =======
run         0.795   0.83    0.87    0.909   0.95    1.0
=========== ======= ======= ======= ======= ======= =======
regs        (a)     pass    pass    pass    pass    pass
dr3         (a)     pass    pass    pass    pass    pass
geometry    (a)     pass    pass    pass    pass    pass
dr8         (a) (b) (b)     (b)     (b)     (b)     (b)
other eight pass    pass    pass    pass    pass    pass
=========== ======= ======= ======= ======= ======= =======

(a) ``STATUS 0x00000030, geometry refused flag expected 1`` and its reverse in
geometry: the read was served 44 or 45 ``clk`` edges before the frame-start
block, and the model, compared at the acknowledge, already held the commit.
(b) ``release writes met the report pipeline in phases 1110 only`` (1101,
0101, 1011, 0011 and 0101 at the other periods). The sign-off simulator
passes dr8 at 0.909 ns only because its process order meets 1111 there; the
team simulator met 1011.

Changes
-------

================================ ============================================ ==================
change                           reason                                       shown by
================================ ============================================ ==================
each read compared with the      a commit, plan load or stale report between  sweep (a) gone;
model's word at one of its two   the serving edge and the acknowledge read    regs, dr3, geometry
serving edges (the register      as a miss (defect a)                         pass at 0.795 ns
image)
explicit values of a test        the same race inside the tests' own checks   as above
compared only when the model's
word is alike at both edges
STATUS reads at commit offsets   the interface's outcome around a commit had  regs, both clocks
-8 to +8 in regs                 no directed test
release writes aimed from the    the fixed leads met four phases at one       dr8 at six periods
phase each one met (at most 12)  ratio only (defect b)
dr8 waits leave the time step    the team simulator ran another process       identical dr8 logs
of a shared edge, and hammer     first and met other phases                   in both simulators
ends its requests one edge
after its reports
================================ ============================================ ==================

Nothing else in ``tb/`` changed, and no check was dropped. The explicit
checks of STATUS plan loaded, plan frame and refused flag and of GAP at each
plan load are now made by the comparison of every read with the model, at
the serving edge instead of the acknowledge. STATUS bit 7 stays with the
explicit checks of the BIST runs, since it follows a crossing from ``tck``
that the bench does not time, and so do STALE and FRAMES after a counter
clear cut by ``reg_rst_n`` in the resets run.

After
-----

On commit ae9ecff the sweep passes 72 of 72 runs (run 055), and sign-off's
bench check passes 17 of 17 items at both grades' clocks. The note lines of
all twelve runs, times included, are identical in the two simulators at 0.909
and 0.795 ns (24 logs compared).

The regs run's commit trials, identical in both simulators and at both clocks
in their offsets and outcomes:

============== =========================================== ==================
offset         0.909 ns, served at edge (commit edge)       outcome
============== =========================================== ==================
-8             91,163 (91,171)                              old flag
-1             94,939 (94,940)                              old flag
0              95,475 (95,475)                              old flag
+1             96,008 (96,007)                              new flag
+8             99,717 (99,709)                              new flag
============== =========================================== ==================

Every offset from -8 to +8 is met in one round of 17 trials at each period of
the sweep. A read served at the commit edge or before returns the old flag,
and one served after it the new, and at 0.795 ns the same trials are served
at edges 93,699 to 102,288. The interface lets a read served at the commit
edge also return the new flag (a late synchronizer), and the simulators serve
it at the earlier edge.

The new check on bad inputs, run outside CI on scratch copies
(``/var/cache`` folders, not kept):

* the RTL with the refused flag one edge late (a register stage behind the
  commit): regs fails at both clocks, once, at offset +1, for example at
  0.909 ns ``register 0x008 reads 0x00000108, served at clk edge 96008 or
  96009, where the model holds 0x00000000 at edge 96008 ..., 0x00000000 at
  edge 96009``;
* the bench model taking the refused flag one frame late: regs fails 21
  times at each clock, the first at 0.909 ns ``register 0x008 reads
  0x00000150, served at clk edge 26851 or 26852, where the model holds
  0x00000050 ...``.

On the first of these the release 2.0.1 bench passes regs, dr3 and geometry
at 0.909 ns, since none of its STATUS reads is served within two edges of a
commit.

dr8 now meets the four phases in four release writes at every period of the
sweep and at seeds 1 to 3, and also at 0.8 to 1.2 ns:

======= ============================== =========== ==================
period  phase met by writes 0 to 3     releases,   shortest release
(ns)    (phase aimed at)               by CONTROL  to load (edges)
======= ============================== =========== ==================
0.795   3 (0), 0 (0), 1 (1), 2 (2)     12, 6       1,464
0.83    3 (0), 0 (0), 1 (1), 2 (2)     12, 8       1,493
0.87    1 (0), 0 (0), 2 (2), 3 (3)     12, 7       1,507
0.909   1 (0), 0 (0), 2 (2), 3 (3)     12, 8       1,523
0.95    1 (0), 0 (0), 2 (2), 3 (3)     12, 8       1,535
1.0     0 (0), 1 (1), 2 (2), 3 (3)     12, 8       1,547
======= ============================== =========== ==================

The shortest distance after a release by CONTROL is 3,227 edges at 0.795 ns
and 3,165 at 0.909 ns. The figures are the same in both simulators, and at
0.909 ns they equal the sign-off simulator's figures of release 2.0.1. On
scratch copies the cover still fails: with the aim removed it ends after 12
writes with ``phases 0010 only`` at 0.909 ns and ``0001 only`` at 1.0 ns, and
with a bound of 3 writes with ``0111 only``.

Left open
---------

* ``release_over_last`` in dr8 keeps fixed leads of 10 to 13 cycles, and its
  one required hit moves with the ratio (distances 8, 8, 7, 6 at 0.795 ns,
  4, 3, 1, 0 at 1.2 ns), so it would fail well outside 0.795 to 1.2 ns.
* The dr8 aim and the register image take ``reg_clk`` at its fixed period and
  ``clk`` at a whole number of picoseconds.
* Some shared bench code still waits in the time step of a shared edge: two
  register accesses waiting at once, a plan-end check started at a ``clk``
  edge, the encoder's plan wait and the frame-start polls of ``run_case``,
  dr3 and regs. None changes a note line of the 24 logs compared, so none is
  reached at these clocks.
