Verification
============

The block is verified at its ports by one self-checking testbench, written
from the specification and the interface without the RTL, against vectors of
the reference model. Each run is selected by ``+test=NAME``, and the run
names are the ones that the design review table gives. The runs, the checks
made in every run and the figures are described in the testbench notes (Runs,
Checks in every run, Figures).

The sections up to Release 1.2 describe the bench as it was built for release
1.1, and the sections Release 1.2 and Release 1.3 what those releases added.
Release 2.0, the block handed to the chip, runs the release 1.3 bench, and its
sign-off figures are given in section Release 2.0. Release 2.0.2 revises the
bench for both speed grades, as section Release 2.0.2 gives.

Reference model
---------------

The Python model computes every value of the specification bit for bit, and
its generator writes the vectors of the five cases (workload, dr1, dr4,
geometry, lane). The model's self-test (30 tests, ``python3 -m unittest`` in
the model folder) checks hand-computed values, among them the degenerate
region of the second review (four points at x = 10 and y = 12 give the
intercept 2 with the default slope 1). Three deliberately wrong model values
were each seen to fail it.

Sign-off of the function
------------------------

The sign-off command builds the bench in Verilator and runs the twelve runs on
the RTL (check ``bench``), on the synthesized and final netlists from random
start states (``gatesim``), and with drawn mutants (``mutants``). It also
measures line and branch coverage (``coverage``). The sign-off list allows
twelve runs, so the TAP checks open the bist run and ``+test=tap`` is no
longer in it. The bench gives these figures on the RTL:

======================== ========= ============ =============================
figure                   measured  limit        run
======================== ========= ============ =============================
bench_gsample_per_s      8.807     3.98 or more workload
bench_gap_cycles         42,024    99,000       workload
bench_qp_latency_cycles  5         5            workload
bench_bist_cycles        20,484    25,000       bist
======================== ========= ============ =============================

The gap is the sum of the drain, the fit (510 regions at 54 cycles and 2),
the search (six passes, 12,349 cycles) and the plan write (2,059 cycles).

In the whole sign-off run on layout run 024 (layout from commit e63cf87),
every run passed on the RTL and on both netlists (gate-level check 24 of 24),
coverage reached 98.4% of lines and 97.5% of branches, and the drawn mutants
were caught 28 of 30 over all modules and 17 of 20 in control logic, against
bars of 26 and 14.

The checks of the function were run again, with their own output folders, on
the bench with the CTU bank check, the svf run and the answers to the mutant
draws. The gate-level check was run on the synthesized and final netlists of
run 014.

========================================= ======== ==========================================
check                                     commit   result
========================================= ======== ==========================================
``design,bench`` on the RTL               e1c0528  PASS, 12 runs, 5.3 s of simulation, the
                                                   figures above unchanged
``gatesim``, synthesized and final        4ab5f0c  PASS, 24 of 24, every run from three
netlists                                           random starts and from all ones (933 s)
``gatesim``, synthesized and final        3d2d790  FAIL, 22 of 24: restart from seed 2 and
netlists                                           from all ones on both netlists (see below)
``gatesim``, synthesized and final        beb4a1f  PASS, 24 of 24 (937 s)
netlists
``gatesim``, synthesized and final        e1c0528  PASS, 24 of 24 (1,023 s)
netlists
``mutants,coverage``, default draw        e1c0528  28 of 30 and 17 of 20 caught, 98.4% of
                                                   lines and 97.5% of branches
``mutants,coverage``, ``--seed 7``        e1c0528  27 of 30 (one more proved equivalent) and
                                                   17 of 20 caught, 98.4% of lines and 97.5%
                                                   of branches
all twelve runs in the simulator, RTL     e1c0528  PASS, and the svf run fails on the copy
                                                   with the flipped done bit
========================================= ======== ==========================================

The failure at commit 3d2d790 was in the bench. The restart run then swept
in-phase frame ends on frame 2 of the geometry case, and each frame's stream
started right after a register access, which returns on a ``reg_clk`` edge.
Where that edge fell in the same picosecond as a ``clk`` edge (both at
133,345.300 ns in the run from seed 2, on the RTL in Verilator too), the block
took the first beat at that edge while the driver counted it from the next
one. The block saw five beats of the frame-start block, restarted the frame,
lost its frame end and hung until the watchdog. Inputs are meant to change a
quarter period after a ``clk`` edge. The stream driver now holds a batch of
blocks that would start at any other time until that point after the next
``clk`` edge (commit e1c0528), and the run of commit 3d2d790 with that driver
passes from seed 2. A first form of the fix (commit 1e2a63e) waited at
every batch, which put a cycle between the frames that dr3 sends back to back,
and two mutants of the input in the seed 7 draw (the ready hold after a
frame-end beat) were then no longer caught.

CTU bank check
--------------

At every plan load the bench compares all 2,048 words of the eight CTU banks
(satd, bits and nz) with the reference model's CTU words of the frame, and
requires zero past the geometry. It reads the banks through its own macro
model, which copies every write. The words are compared as they stand at the
edge that first reads ``qp_plan_ready`` high, because the CTU banks are not
written between the end of the drain and the clear that follows the plan load
(testbench notes, CTU bank check). Every case now has the CTU words of every
frame, so the check runs at every plan load of every run but svf, 84 times
over the sign-off list, and the runs that count their plans require one check
a plan.

=========================================== =========================================
run                                         result
=========================================== =========================================
sign-off ``design,bench`` on the RTL        PASS, every run, the check at each plan
                                            load
workload with the nz field of CTU 998 in    FAIL at the plan load of frame position
``ctu_f1.hex`` raised from 6 to 7 (local    1, one error: CTU 998 reads nz 6,
run)                                        expected 7 (satd 7561 and bits 213 agree)
default mutant draw, mutant 1 (lane 0,      caught by dr8: CTU 0 of frame position 0
level bit 8 inverted in the nonzero test)   reads nz 92, expected 12
=========================================== =========================================

SVF replay
----------

The svf run replays ``tests/cases/bist/bist.svf`` (*Nickeline-RC test*,
section SVF file) through the bench's TAP driver with TCK at 50 MHz and
``clk`` at 1.1 GHz. It compares TDO under the mask on every scan and fails on
a mismatch, on a statement that it does not support and on a file that cannot
be read. The file was copied into the build folder twice for the bad cases.

=========================================== =========================================
run                                         result
=========================================== =========================================
``+test=svf`` on the committed file         PASS: 18 statements, 6 scans, 26 us
                                            simulated
a copy with the pass status 0x0A008001      FAIL: SVF line 27, SDR 29 reads
changed to 0x0A008000 (done bit)            0xa008001, expected 0xa008000 under mask
                                            0x1fffffff
a copy with the line ``SCAN 4;`` added      FAIL: SVF line 16, statement not
after ``STATE IDLE``                        supported
=========================================== =========================================

Own checks
----------

The four-state check (``make xcheck``) starts the block from all unknown,
holds both resets and TMS high, and requires every control output to be known
(design review DR-6). It passes on the RTL and on the placed netlist, and it
fails, as it must, when the TMS reset is left out. It also passes on the final
netlist of run 024, with its 317 clock gates.

The scan shift simulation (``make scan-shift``) flushes all 24 chains of the
final netlist and shifts a pseudo-random pattern through them, and it checks
the latency and parity of every chain against the chain report. *Nickeline-RC
test*, section *Scan*, gives its runs. It passes on the final netlist of run
024, and it fails when one chain skips a flip-flop.

``make check-targets`` holds two figures to the specification: the SLVT share
of the final netlist's instances, fill and tap cells excluded (at most 28%),
and the core clock skew that the sign-off report gives as ``clock_skew_ns``
(at most 80 ps). A missing report or figure fails. The macros count as
instances. On the final netlist of run 024 the SLVT share is 2.22% (1,175 of
53,000 instances) and the skew 38.2 ps, and the check passes (10.84% and
38.1 ps in run 020). On the final
netlist of run 009, before any sign-off report of that layout existed, it
failed on the missing report, and against the kept sign-off report of commit
b3df357, which is of an earlier layout, it read 58.1 ps and passed. It failed, as it must, on a copy of that
report with the skew set to 81.2 ps and on a copy of the netlist with three
common cell types renamed to SLVT (34.85%).

Both run in ``make signoff`` after the sign-off command and the other own
checks.

``make paths`` records the worst setup and hold paths of the final layout by
class in ``build/paths/worst_paths.rpt``, one mode and corner a session. With
``PATHS_SPEF_DIR`` set to the parasitics folder of a whole sign-off run, it
reads that run's SPEF, and every port budget that counts from the mean clock
arrival counts from the register that the run's constraints as read name for
that mode and corner. The layout tool's timer differs from sign-off's by up to
0.05 ps at a clock pin at SS, while some ten registers lie within 0.01 ps of the
mean, so the tool's own choice is used only where sign-off names no register.
On release 1.0 its own choice counted the sample budget from a register 3.7 ps
earlier than sign-off's. The report lists the register that each clock's
budgets count from, and every hold endpoint of ``rst_n`` and ``reg_rst_n``
(class reset) with its clock and data arrival.

The run ends with a comparison against the sign-off report, which fails when
a worst slack differs from sign-off's by more than 3 ps, or when a session
counts a clock's budgets from another point than sign-off did. Slacks timed
from different points do not compare. A missing or unreadable constraints
file of the sign-off run, or a named register that the layout lacks, stops the
session. The figures below are from the release 1.0 layout, its sign-off run
and its constraints.

================================ ============ ============ ============
worst slack (ps)                 before       now          sign-off
================================ ============ ============ ============
setup, func and bist, SS         +4.3         +0.7         +0.6
hold, shift and capture, FF      +9.5         +9.5         +9.5
hold, func and bist, FF          +10.3        +10.3        +10.3
================================ ============ ============ ============

With the constraints of release 1.0 the comparison passes. With the
scan-mode constraints that time the functional ports of shift and capture
from the mean arrival, it fails for those two modes, because the release 1.0
sign-off run counted those ports from the clock pin. It also failed, as it
must, against a copy of the sign-off report with the func setup at SS set to
+4.6 ps. The hold endpoints of the resets are the same with both constraint
sets, since both time the resets against their clock pins.

========================================= ============= ======= ======= =======
endpoint (shift and capture, FF)          start         slack   clock   data
========================================= ============= ======= ======= =======
``u_regs.u_crossing_reset.u_sync.meta``   ``reg_rst_n`` +45.0   146.5   204.8
``u_regs.u_front_reset.u_sync.meta``      ``reg_rst_n`` +81.2   128.4   218.5
``u_reset_sync.u_sync.meta``              ``rst_n``     +91.4   148.5   255.3
========================================= ============= ======= ======= =======

The clock is the late arrival at the flip-flop's clock pin and the data the
early arrival at its D pin, both in ps. ``u_crossing_reset`` is clocked by
``clk`` and its input is timed from ``reg_rst_n`` against ``reg_clk``.

On the layout of run 024 with the parasitics and constraints of its sign-off,
the comparison passes in every mode and corner: setup +35.8 ps against
sign-off's +35.9 ps (func and bist, SS) and hold +9.8 ps against +9.8 ps (FF,
every mode), and every port budget counts from sign-off's register. The
resets' hold endpoints read +84.2 ps (``u_reset_sync``), +94.2 ps
(``u_front_reset``) and +95.4 ps (``u_crossing_reset``) in shift and capture
at FF. The report also counts the port delay cells that the port trim stage
adds (``port_hold_*``) since run 024.

Compare points left to simulation
---------------------------------

The sign-off RTL check proves the netlist register by register, and every
point it cannot prove within its effort rests on 20,000 random cycles. Each
such point is an output bit of a multiplier. Synthesis builds a product in
another structure than the reference, and the proof does not reach the middle
bits of the two. The operand registers of every multiplier are proved, and no
group holds an unreachable state or a hidden encoding, so the RTL is not
changed for them.

======================================================== ======= ======= =======
group                                                    run 024 run 020 placed
======================================================== ======= ======= =======
CTU and region index (row times columns) in u_accum      9       8       8
CTU count (rows times columns) in u_corrector            5       5       5
partial products of x * x and x * y in u_accum           39      39      39
partial products of the region fit in u_fitter           56      56      54
total, of 35,816 points                                  109     108     106
======================================================== ======= ======= =======

Every column is of the RTL with the register trim of review row W-4. The run
024 and run 020 columns are of their final netlists, which differ in the
cells that the layout adds, and the third of a placed netlist of the same RTL
that was checked before the layout of run 020 was built. Run 024 adds
``u_accum.stage_ctu[1][9]`` to the points left to simulation. A synthesis that may
drop or join registers leaves 107 points to simulation on its placed netlist,
and the check still pairs every register.

Faults found by the bench
-------------------------

Two faults were found by runs added for the mutant check and fixed in the
RTL. The GAP register read one edge less than the frame gap as the
specification defines it, and now reads it exactly. A frame-start block
during a first pass returned the accumulator to lane 0 while results of the
cut-off frame were still in the lanes, so the drain could hang or the plan
total came out wrong (restart run, cuts of 1 to 8 blocks). The lanes' round
robin now runs on across frames, and every block carries a frame bit that the
accumulator checks, so results of a cut-off frame are dropped.

Surviving mutants
-----------------

A survivor is answered with a better test where a port can show it, and
otherwise with a reason taken from the RTL. The default draw (seed 1) on this
bench leaves five survivors, two of 30 and three of 20 control mutants. On
the release 2.3 RTL it leaves six, two of 30 and four of 20. The sixth falls
on the flag that the restart mend added and is equivalent (last row). Two
survivors of earlier draws are now caught. The lane 0 nonzero test is caught
by the CTU bank check, and the lane 1 frame-end flag by the restart run
(section *Lane 1 frame-end flag* below). The ``turn`` row of earlier notes
was withdrawn, because its reason rested on a frame start clearing ``turn``,
which the restart fix removed. That mutant is not in either draw of this
bench and stands undecided.

========================= ===================================== =======================================================
place                     change                                reason
========================= ===================================== =======================================================
``nrc_seq``               clear word forced to 0 in the fit     The clear word is already 0 in the fit phase. Every
                          phase                                 clear and every restart wait ends by wrapping it from
                                                                255 to 0, and reset clears it. All 256 words are still
                                                                cleared.
``nrc_sram_ctu``, bank 3  output register loaded every cycle    The macro changes ``rd_out`` only on a read, so loading
                          (``read_pending`` stuck at 1)         the output register in every cycle gives the value that
                                                                loading it after each read gives. The enable only saves
                                                                power.
``nrc_regs``              ``reg_rdata`` loaded while            ``reg_rdata`` is loaded from the core's read data, which
                          ``reg_ack`` is high                   changes only when the core serves a request. A new
                                                                request may start only after ``reg_ack`` is low, and so
                                                                after the synchronized acknowledge has fallen, so the
                                                                extra loads store the same value. ``reg_rdata`` is the
                                                                same at every edge, with ``reg_ack`` high or low.
``nrc_lane``, lane 1      reset value of ``coefficient_valid``  One stray valid reaches the magnitude stage in the
                          inverted                              first cycle after reset. Its cycle number is 0, because
                                                                the reset clears the step counter and the cycle numbers
                                                                behind it follow within three edges. A cycle 0 term only
                                                                restarts the block sums, which the next block's own
                                                                cycle 0 term restarts again, and a result needs cycle 15.
``nrc_alloc``             the plan start sets the search state  ``plan_start`` rises only when the sequencer leaves the
                          outside IDLE                          wait for the plan map. It enters that wait on
                                                                ``search_done``, which the allocator raises at the edge
                                                                that returns it to IDLE, so ``plan_start`` is never high
                                                                outside IDLE.
``nrc_seq``               the clear phase's terms of ``ended``  ``ended`` is set only by a frame end while ``resume`` is
                          taken in every phase                  high, and ``resume`` is high only in the restart and the
                                                                clear. The clear's last term clears it when
                                                                ``clear_write`` is high at word 255, and ``clear_write``
                                                                is high only in the clear. In every other phase the
                                                                terms leave ``ended`` at 0, as the phase's own branch
                                                                holds it, and in the restart they act as its own do.
                                                                The mutant is equivalent (release 2.3).
========================= ===================================== =======================================================

Lane 1 frame-end flag
~~~~~~~~~~~~~~~~~~~~~

The mutant clears ``res_end`` of lane 1 at every edge at which no new result
lands, so the flag is lost when a frame-end result of lane 1 is not taken at
the first edge after it lands. The earlier notes held that a lane 1 result
never waits. That no longer holds for the RTL as it stands. A probe of the
lane handshakes, run outside the bench, counted lane 1 results that waited up
to 10 cycles in dr8. In 150 frames sent with random stalls, a frame-end result
of lane 1 waited in 2 to 7 cycles for each of four seeds. The waits come from
the lanes stepping in phase. Both lanes then land results in the same cycle,
and the accumulator takes lane 0 first.

The restart run now reaches that state on purpose. It sends the last four
blocks of frame 1 of the geometry case after the lanes have emptied, with the
second of them 0 to 15 cycles late, and for several of the sixteen delays the
frame-end result of lane 1 waits one cycle. With the mutant the drain never
ends, and the run stops on its watchdog.

=========================================== =========================================
run                                         result
=========================================== =========================================
restart, RTL, probe of the lane handshakes  10 cycles in which a frame-end result of
                                            lane 1 waited, over the sixteen frames
default draw, mutant 20                     caught by restart (watchdog at 400 us)
=========================================== =========================================

Second draw
~~~~~~~~~~~

The mutant check was run once more with ``--seed 7``. On the bench before
the answers below it caught 25 of 30 (one more proved equivalent) and 16 of
20 control mutants, which is under the bar of 85% for all modules. Three
survivors got a better test and are now caught, giving 27 of 30 and 17 of 20.
The draw itself was not changed.

========================= ===================================== =======================================================
place                     change                                verdict and reason
========================= ===================================== =======================================================
``nrc_tap``               the IR capture value loaded in        Caught by bist after the TAP checks gained two IR scans
                          Capture-DR instead of Capture-IR      back to back. Every earlier IR scan followed a DR scan,
                                                                whose Capture-DR had loaded 0101.
``nrc_regs``              working ``b_max`` loaded from the     Caught by dr1, which now writes SLOPE_RANGE without a
                          shadow in every cycle                 commit while frame 3 is measured. Frame 3 has a region
                                                                clamped to ``b_max``, so its plan moves.
``nrc_fitter``            ``over_high_greater`` inverted, in    The inverted output also feeds the hold path, so the
                          its use and in its hold path          flag toggles at every edge that does not load it. It is
                                                                loaded in step 14 and used in step 26 after 11 such
                                                                edges, an odd number, so the slope sees its true value.
                                                                Every region takes exactly 54 cycles. From the RTL.
``nrc_bist``              ``bist_active`` not cleared by the    The reset clears both sequencers at the same edge, so
                          core reset                            the finish term clears ``bist_active`` one edge later,
                                                                still inside the eight cycles of ``rst_n``. STATUS bit
                                                                7 and BIST_STATUS read the same. From the RTL.
``nrc_accum``             CTU bank enable high in every cycle   The extra reads go to the held update address, and the
                          that the accumulator owns the banks   update takes ``ctu_rdata`` only three edges after its
                                                                own read, before any later address reaches the bank.
                                                                From the RTL, not proved.
``nrc_sram_region``,      output register loaded every cycle    As for the CTU bank 3 row above. The enable only saves
bank 1                                                          power.
``nrc_regs``              the register reset never reaches      The crossing reset only blocks a request that was
                          the core end of the crossing          raised before ``reg_rst_n`` and is still crossing. The
                                                                specification leaves open whether such a write is
                                                                taken, and the resets run accepts either value. Not
                                                                proved.
``nrc_lane``, lane 0      bit 10 of ``res_satd`` inverted       Caught by restart, through the CTU bank check (CTU 53 of
                          while a result waits                  frame 1 off by 1,024 in satd). It shows only when a lane
                                                                0 result inside the geometry waits an odd number of
                                                                cycles. The restart run now sends frame 2 once, so that
                                                                frame 1 starts on lane 1, and then ends frame 1 with
                                                                the lanes in phase and its frame-end result on lane 0,
                                                                where it waits one to four cycles.
``nrc_accum``             the input register's ``in_satd``      The input register holds a result only when three
                          loaded in every cycle                 CTU-changing results arrive within six cycles, since the
                                                                pending update blocks only the first, second and fifth
                                                                cycle after the one before it. The accumulator takes
                                                                the two lanes in turn and a lane finishes one block in
                                                                16 cycles, so a lane's results are accepted at least 16
                                                                cycles apart and the register never holds. A load
                                                                outside ``accept`` is then never read. This rests on the
                                                                RTL and on a cycle model of the update logic searched
                                                                over every gap sequence that the lanes allow, and a
                                                                stress run of 3,000 blocks with the CTU changing at
                                                                every block and stalls up to 95% never held the
                                                                register. It is not proved, and coverage reports the
                                                                hold branch (line 166) as never reached.
========================= ===================================== =======================================================

Release 1.2
-----------

Release 1.2 was verified at its tag ``release-1.2`` on the patched copy of
the sources that ``make eco-source`` wrote there (``build/eco/src``), with the
patched testbench. Its sign-off configuration
(``signoff/nickeline_rc_eco.toml`` of the tag) ran the same
twelve runs on the patched RTL, on the resynthesized netlist and on the ECO
netlist. Every run of the release 1.1 bench is kept. The new checks are:

* every run ends with a read of PLAN_END, DEVIATION and PLAN_END, held to the
  bench's record of every plan end since ``rst_n``, and a read in flight is
  checked against every plan end that may have been written meanwhile;
* the workload checks the previous plan's end after the next plan's first
  report has been applied;
* dr8 releases plans by CONTROL in each phase of the update pipeline, sends a
  report in the first free slot after ``bits_last``, which must be dropped as
  stale, and saturates the stale counter;
* dr4 codes frames on fallback answers alone, which must end no plan;
* resets reads both registers across ``rst_n`` in mid-frame and after
  ``reg_rst_n`` alone;
* regs reads across the write edge in 14 frames, at one edge a step, and
  checks that clear-counters leaves both registers. The bench cannot see the
  edge that serves a read, so it asks for reads on both sides of the write
  and holds each to the values before or after it. A probe on a copy of the
  bench showed that 2 of the 14 reads were served at the write edge itself;
* geometry saturates DEVIATION at 0x80000000 and 0x7FFFFFFF;
* every run holds the region banks to the case's fitted models at each plan
  load;
* the ID and IDCODE reads and the SVF replay expect 0x4E520102 and
  0x24E52001.

No run reaches the capture at the next plan load, since the update pipeline
empties within about 8 cycles and no plan load comes that soon, nor a
``bits_last`` update and a CONTROL release in the same cycle, nor the wrap of
the 16-bit count. The model computes both registers, and its self-test has 40
tests (10 new).

In the whole ECO sign-off of run 029 every run passed on the patched RTL, on
the resynthesized netlist and on the ECO netlist (gate-level check 24 of 24),
coverage reached 98.4% of lines and 97.6% of branches, the mutants were
caught 28 of 30 and 19 of 20 in control logic, and 107 of 35,975 compare
points of the RTL check rested on random simulation.

The ECO configuration draws its mutants from the units that the patches edit
(the top, the corrector, the register block and the TAP) and keeps the
others, which the release 1.1 configuration mutates. A first draw left four
survivors of 30 and four of 20. Five of them got new checks (a report after
``bits_last``, the stale counter's saturation, a ``qp_max`` above the planned
QPs, commit-gated slope settings, the fitted models at every plan load). Three
stay, each without a port that shows it:

========================= ===================================== =======================================================
unit                      mutant                                reason
========================= ===================================== =======================================================
``nrc_corrector``         bit 8 of ``dev_low`` stuck at 1 in    Only a deviation of exactly -2^39 reads it, which
                          the zero test                         takes some 600,000 reports against the largest
                                                                prediction of any case. Not proved.
``nrc_regs``              ``blocked`` not cleared after the     A reset of the minimum length leaves the synchronized
                          crossing reset                        request low when ``blocked`` could first clear, so the
                                                                RTL and the mutant act alike. Not proved.
``nrc_regs``              ``reg_rdata`` loaded while            Only a host that raises a new request before
                          ``reg_ack`` is high                   ``reg_ack`` falls shows it. Not proved.
========================= ===================================== =======================================================

The release 1.2 bench also had a held-request run outside the sign-off list,
which held a write request high through ``reg_rst_n``. It failed on the
release 1.2 front end, which served the write twice (W-8), and release 1.3
folds it into the resets run.

The ECO's patch is found by simulating the release 1.1 and the patched
synthesized netlists on the same 65,536 random patterns, a quarter of them
with each bus mostly 0 and a quarter mostly 1, so that address decoders are
reached. A register whose data input takes other values is changed, and so is
one of an edited unit whose cone reads other signals. Random simulation proves
nothing. With 1,024 patterns it missed one IDCODE capture flip-flop, which the
equivalence check then showed. Before a reused gate had to read the same
signals as the copied one, the patch read a register-block gate whose value
differed from the wanted one only during a rare write, which the timing report
showed as a path from the register port's write flag into DEVIATION. The equivalence check of the ECO netlist against the
resynthesized patched RTL (``equiv``) and against the patched RTL (``rtl``)
is what shows the patch right, and both pass in the ECO sign-off.

Release 1.3
-----------

Release 1.3 was verified at its tag ``release-1.3`` on the copy that ``make
eco13-source`` wrote there (``build/eco13/src``), which is the release 1.2
copy with the release 1.3 patches. Its sign-off configuration
(``signoff/nickeline_rc_release_1_3.toml`` of the tag) ran on that copy, and
its bench patch keeps every release 1.2 check and still has twelve runs.
The ID and IDCODE reads and the SVF replay expect 0x4E520103 and 0x34E52001.
The held-request case is a section of the resets run, which cuts register
requests with ``reg_rst_n``:

* ``reg_rst_n`` at its minimum length (4 ``reg_clk`` cycles) falls 1 ns after
  each of the 12 ``reg_clk`` edges from the rise of ``reg_req`` to the fall of
  ``reg_ack``, on a read of ID and on a write of CONTROL's clear-counters bit;
* each case runs with a host that holds ``reg_req`` through the reset and 40
  edges after it, and with one that drops it at the reset;
* the 48 cases run three times: with ``reg_rst_n`` alone, with ``rst_n``
  falling within a ``clk`` cycle of it, and from random start states drawn
  from the bench's seed (a delay of 0 to 11 ``clk`` cycles, up to two reads
  before the request, a hold of 1 to 40 edges, and ``rst_n`` or not).

The bench counts the clear through stale bit reports, sent in every free slot
with their edges recorded, so STALE shows whether the clear acted and when.
After each case it checks that ``reg_ack`` does not rise from 5 edges after
the reset falls until the next request, that the clear acted at most once,
that a write cut before ``reg_req`` was sampled, or cut with ``rst_n``, did
not act, that an acknowledged write acted and an acknowledged read returned
ID, and that a new request (a PROBE write and reads of STALE and PROBE, or an
ID read) is acknowledged 5 edges after ``reg_req`` is sampled and dropped 5
edges after it is sampled low. Every wait is bounded. The access in the first
cycle after each reset is kept. The resets run takes 124 us of simulated time
(75 us before), and the twelve runs take 10.7 s together.

The section was seen to fail on the release 1.2 front end (the release 1.3
copy with the release 1.2 ``nrc_regs``): 70 of the 72 cases with a held
request fail, where the held write clears the counters a second time after
the reset. The two that pass are random starts whose host drops the request
after 2 and 3 edges, before it crosses again. None of the 72 cases with a
dropped request fail there.

A bench of the corrector alone (``tb/nrc_corrector_tb.sv`` of the copy, run
at the tag by ``make eco13-corrector`` outside the sign-off list, since the
sign-off bench drives the top alone) reaches the three release 1.2 cases that
the top-level runs cannot:

* the capture at the next plan load, by a plan load 1 to 7 edges after a
  CONTROL release with three updates still pending, where the top-level plan
  write takes at least 20 cycles and the update pipeline empties within 6
  edges of the release;
* a ``bits_last`` update in the cycle of a CONTROL release, by releases 1 to 9
  edges after the report, where edge 7 is that cycle and the plan must count
  as ended by the report (PLAN_END bit 18 at 0);
* the wrap of the PLAN_END count, by 65,539 releases: the count goes from
  65,535 to 0 and reads 3 at the end.

Each of its checks was seen to fail on a changed copy of the corrector (one
that writes the figures only once the pipeline is empty, one that takes the
release flag from the release input alone, one that holds the count at
65,535). It runs in 180 us of simulated time.

The release 1.3 configuration draws its mutants from the same units as
release 1.2. The draw catches 29 of 30 and 19 of 20 in control logic, and
coverage reaches 98.4% of lines (1,360 of 1,382) and 97.6% of branches (601
of 616). Release 1.2's survivor in ``blocked`` is now caught by the resets
run, since with the request pipeline left out of the reset the mutant serves
the held request again. Two survivors remain:

========================= ===================================== =======================================================
unit                      mutant                                reason
========================= ===================================== =======================================================
``nrc_corrector``         bit 8 of ``dev_low`` stuck at 1 in    The top-level runs need some 600,000 reports to reach
                          the zero test                         a deviation of exactly -2^39. The corrector bench
                                                                reaches it in 65 reports and fails on a copy with
                                                                this change (QP 30 answered, 28 expected), but it is
                                                                outside the sign-off list.
``nrc_regs``              ``reg_rdata`` loaded while            The read data change only when the core serves a
                          ``reg_ack`` is high                   request, a new request may start only once
                                                                ``reg_ack`` is low, and neither reset changes the
                                                                read data, so no host within the protocol shows it.
                                                                Not proved.
========================= ===================================== =======================================================

The first whole sign-off of release 1.3 failed one gate-level run: the
resets run on the final netlist from random start 2 missed the answer to a QP
request. The request had been started by the encoder driver in the time step
of a ``clk`` edge, right after a register access, and the final netlist's
port register took it one edge later than the bench counted, while the RTL
and the synthesized netlist took it at that edge. The stream driver already
waited for the skew in that case, and the encoder's request and report tasks
now do the same. The release 1.2 bench has the same drivers, and none of its
sign-off runs met the coincidence.

In the whole sign-off of run 034 every run passed on the release 1.3 RTL, on
the resynthesized netlist and on the ECO netlist (gate-level check 24 of 24),
and 267 of 35,975 compare points of the RTL check rested on random
simulation, against 107 in release 1.2, since the resynthesized netlist is
restructured (the lanes' SATD terms among them).

Weaknesses of the release 1.3 bench:

* The lower bound on STALE assumes that a clear served before the reset acts
  within 8 ``clk`` edges of the pin. The specification gives no such figure
  for the crossing reset.
* Reports still in the update pipeline when a plan loads early are applied to
  the next plan's deviation. The specification does not say so, and the
  corrector bench does not check that plan's deviation.
* The PLAN_END count also reads 0 after 65,536 plan ends, so a count of 0
  means that no plan has ended only until the count wraps.

Release 2.0
-----------

Release 2.0 is verified on the sources as they stand, which hold the RTL,
bench and model of release 1.3 with the release 1.2 and 1.3 changes folded in.
The bench is that of release 1.3, unchanged but for the ID and IDCODE that the
reads and the SVF replay expect, 0x4E520200 and 0x44E52001. It keeps every
check of releases 1.2 and 1.3 and its twelve runs. The sign-off configuration
(``signoff/nickeline_rc.toml``) runs them on the RTL, on the synthesized
netlist and on the final netlist of run 038, and draws its mutants from every
unit, as the release 1.1 configuration did.

In the whole sign-off of run 038 every run passed on the RTL, with 11.6 s of
simulation, and on both netlists from three random starts and from all ones
(gate-level check 24 of 24). The bench gave these figures on the RTL:

======================== ========= ============ =============================
figure                   measured  limit        run
======================== ========= ============ =============================
bench_gsample_per_s      8.807     3.98 or more workload
bench_gap_cycles         42,024    99,000       workload
bench_qp_latency_cycles  5         5            workload
bench_bist_cycles        20,484    25,000       bist
======================== ========= ============ =============================

They equal those of releases 1.1 to 1.3. Coverage reached 98.4% of lines
(1,361 of 1,383) and 97.6% of branches (603 of 618). The drawn mutants were
caught 28 of 30 over all units and 17 of 20 in control logic, against bars of
26 and 14. The five survivors stand in the places of the default draw on the
release 1.1 bench (``nrc_seq``, ``nrc_sram_ctu`` bank 3, ``nrc_regs``,
``nrc_lane`` lane 1 and ``nrc_alloc``), and the reasons of section Surviving
mutants hold for them, with that of section Release 1.3 for ``nrc_regs``. The
corrector's survivor of release 1.3 is not among this draw.

107 of 36,015 compare points of the RTL check rest on random simulation,
against 267 of 35,975 in release 1.3, and the register next states are
proved for 11,598 of 11,705. ``equiv`` against the synthesized netlist is a
full proof, with all 11,705 next states proved.

The corrector bench is now ``make corrector``, which reads the design and
bench files of ``tb/corrector.json`` and runs ``+test=corrector``. ``make
signoff`` and CI run it after the sign-off command. In run 038 it passed and
checked 65,556 plan ends, with the PLAN_END count wrapping. The four-state
check, the floorplan check, the scan shift through the 24 chains, the target
check (SLVT 2.27%, skew 27.5 ps) and the spare check passed after the sign-off
command in the same run.

Release 2.0.1
-------------

The capture of the plan end figures at an early plan load, with reports of the
released plan still in the update pipeline, is reached only at the corrector's
own ports (*Design review*, DR-25). In the block the pipeline is empty from the
sixth edge after a release, and the next plan load follows the plan write, at
least N + 22 edges after the release for N CTUs and 23 edges at the 1 x 1
geometry (*Nickeline-RC specification*, section Plan end). The corrector bench
(``make corrector``) covers the case in ``capture_at_load``, the section "a plan
load while a release waits for its reports", with plan loads 1 to 7 edges after
a release by CONTROL while three updates are pending. From 1 to 5 edges the
figures must be written at the load edge with the updates made before it, and
at 6 and 7 edges once the last update has been made. The bench passes on the
RTL in the simulator with 65,556 plan ends checked. It does not check the
deviation of the plan that is loaded early, to which the pending updates are
applied.

A probe bound to the corrector (``tests/probes/release_to_load.sv``, run by
``tools/release_to_load.sh``) records every plan release and plan load, and the
edges from each release to the next load without a core reset between them.
It ran the twelve runs of the sign-off list on the RTL at seed 1 in the
simulator, and in a local Verilator build with the seed and initial values of
the sign-off bench check, whose dr8 run meets the release writes at the same
edges as that of run 038. On the corrector bench the probe measures 1 edge,
the earliest load of ``capture_at_load``.

============ ========== ========== ============== ==================
run          releases   by CONTROL followed by a  shortest distance
                                   load           (edges)
============ ========== ========== ============== ==================
workload     3          0          2              41,030
bist         1          0          0              \-
regs         20         1          18             1,597
resets       11         0          3              2,993
dr1          4          0          3              50,423
dr2          5          0          1              2,812
dr3          3          0          2              76
dr4          2          0          1              47,475
dr8          12         8          11             1,523
geometry     6          0          5              839
restart      41         0          40             2,328
svf          0          0          0              \-
============ ========== ========== ============== ==================

The shortest distance is 76 edges, in dr3, where the plan of a 6 x 9 frame
waits in the wait map phase for the release of the frame before it and is
loaded at exactly N + 22 edges for its 54 CTUs. The shortest distance of
every run follows a release by ``bits_last``, and the releases by CONTROL are
followed by a load 3,165 edges later at the least (dr8). No run comes near
the six edges within which the pipeline empties.

In the simulator dr8 fails at seed 1, with and without the probe, on "release
writes met the report pipeline in phases 1011 only". In ``hammer`` of frame 2
the request loop stops on a flag that the report loop sets in the same time
step, and the simulator runs the report loop first, so the encoder sends one
request fewer than in Verilator (edge 21,693). The later release writes then
fall 4 ns earlier and meet the pipeline in other phases, and one of the four
releases over ``bits_last`` ends its plan by the report (7 releases by CONTROL
against 8, the shortest of them 3,164 edges). The table gives the Verilator
figures of dr8. The other eleven runs pass in both with the same figures.

The specification now gives the figure that the lower bound on STALE rests on.
A write served before ``reg_rst_n`` acts takes effect within 6 ``clk`` edges of
the pin (*Nickeline-RC specification*, section Resets), so the bench's bound of
8 edges holds with two edges to spare, and that weakness is closed. In 8,000
placements of the pin after a counter clear request, simulated on ``nrc_regs``
alone in a scratch run that the project does not keep, the last request was
served at edge 4 and the clear acted at edge 5, the figures without a late
first stage.

Release 2.0.1 keeps the RTL and bench of release 2.0. Its sign-off (run 044)
runs the twelve runs on the RTL, on the synthesized netlist, which holds the
inferred clock gates, and on the final netlist, in which the floorplan stage
has merged the gates behind the unit gates (gate-level check 24 of 24). The
BIST run passes on the final netlist, the scan shift simulation shifts through
the 24 chains in their new order, and the four-state check passes. The
sign-off's equivalence check proves every register's next state of the final
netlist against the synthesized one, and its RTL check leaves 109 of 36,015
compare points to random simulation. The project's own equivalence check
proves the placed netlist in two steps through the synthesized one. The
mutant draw and coverage are those of release 2.0: 28 of 30 and 17 of 20
mutants caught, with the same five survivors, and 98.4% of lines and 97.6% of
branches.

Weaknesses of the release 2.0.1 bench:

* The PLAN_END count also reads 0 after 65,536 plan ends, so a count of 0
  means that no plan has ended only until the count wraps.
* No bench checks the deviation of a plan loaded while updates of the released
  plan are pending, which only the corrector's own ports can reach.

1.25 GHz grade
--------------

The 1.25 GHz grade has the RTL and bench of release 2.0.1, and its design
description runs every bench run with ``clk`` at 0.795 ns (*Design review*,
DR-33), where ``reg_clk`` and ``tck`` stand in ratios of 5.03 and 25.16 to it.
At that clock eight of the twelve runs pass on the RTL, on the synthesized
netlist and on the final netlist, the BIST run among them (20,484 cycles), and
the workload measures 10.069 Gsample/s with the same frame gap and QP answer
latency (5 cycles) as at 0.909 ns (run 050). Four runs fail:

======== ================================================================
run      error
======== ================================================================
regs     STATUS 0x00000030, geometry refused flag expected 1
dr3      STATUS 0x00000030, geometry refused flag expected 1
geometry STATUS 0x00000030, geometry refused flag expected 1, and
         STATUS 0x00000150, geometry refused flag expected 0
dr8      STATUS 0x00000030, geometry refused flag expected 1, and
         release writes met the report pipeline in phases 1110 only
======== ================================================================

The bench checks STATUS against its model when the read is acknowledged on
``reg_clk``, some 38 ns after the core served the read, while the model takes
the commit at the acceptance of the frame-start block. ``make status-read
GRADE=1250`` runs one of these runs with a probe of the STATUS reads that the
core serves, the frame-start blocks that it takes and the commits that it
makes (``tests/probes/status_read.sv``). In every failing check the read was
served 42 to 45 ``clk`` edges before the frame-start block was taken, for
example in regs at edge 25,605 against 25,650, with the commit one edge later,
and it returned the flag as it stood at the serving edge, as *Nickeline-RC
interface* states for every read. At 0.909 ns no STATUS read of the bench falls
between the two. In the simulator at 0.795 ns these are the only errors of
the four runs: one each in regs and dr3, two in geometry and two in dr8. In dr8 the bench also asks that four release writes, each
among reports started 0 to 3 ``clk`` cycles after the write's ``reg_clk``
edge, meet the report pipeline in four phases, and at a ratio of 5.03 they
meet three. The bench is
locked from release 2.0, so the four runs stand as listed misses, and with
them the gate-level runs of the same four, coverage and the mutant draw, which
need every run to pass first. At 0.909 ns the same RTL and bench pass all
twelve runs (run 044).

Release 2.0.2 mends both defects of the bench (section Release 2.0.2).

Release 2.0.2
-------------

Release 2.0.2 revises the bench for both grades and keeps the RTL and both
layouts. Every change answers one of the two defects found at 0.795 ns or
adds a test, and no check was dropped:

================================ ============================================ ==========
change                           reason                                       run
================================ ============================================ ==========
each read of CONTROL, STATUS,    a commit, plan load or stale report between  054
STALE, GAP, OFFSET, PLAN_TOTAL,  a read's serving edge and its acknowledge
FRAMES, DEVIATION and PLAN_END   read as a miss
compared with the model's word
at one of its two serving edges
a test's own expected value      the same race in the tests' own checks       054
compared only when the model's
word is alike at both edges
STATUS reads at every offset     the outcome of a read around a commit had    054
from 8 edges before to 8 after   no directed test
a commit, in regs
dr8 aims each release write      its fixed leads met the four phases at one   054, 055
from the phase that the last     clock ratio only
one met, within 12 writes
dr8 leaves the time step of a    its outcome depended on the order of         054
shared edge before each wait,    processes that resume in one time step
and hammer ends its requests
one edge after its reports
``make bench-sweep``             one bench clock cannot show a ratio          055
                                 assumption
================================ ============================================ ==========

The serving window and the edge at which each register is written are those
of *Nickeline-RC interface* (section Serving edge), and the testbench notes
(section Register reads) give how the model keeps them. A read passes when
its whole word, on the bits the model knows, is the model's word at one of its
two serving edges. STATUS bits 3:0 are not modelled. STATUS bit 7 follows a
crossing from ``tck`` and is left to the explicit checks of the BIST runs from
each BIST start to the next ``rst_n``, and STALE and FRAMES are left to the
explicit checks of the resets run after a counter clear cut by ``reg_rst_n``.

In the commit trials of regs, a STATUS read served at the commit edge or
before returns the old refused flag and one served later the new, at 0.909 and
at 0.795 ns and at every period of the sweep, with all 17 offsets met in 17
trials. The interface also lets the read served at the commit edge return the
new flag, and neither simulator does. The new check was seen to fail on two
bad inputs outside CI: the RTL with the refused flag one edge late fails regs
once, at offset +1, at both clocks (``register 0x008 reads 0x00000108, served
at clk edge 96008 or 96009, where the model holds 0x00000000 ...`` at 0.909
ns), and a model that takes the flag one frame late fails it 21 times. The
release 2.0.1 bench passes regs, dr3 and geometry on the first of these.

dr8 meets the four phases in four release writes at every period from 0.795
to 1.2 ns. Its figures are the same in the team simulator and in sign-off's:
12 releases, 8 by CONTROL and a shortest release-to-load distance of 1,523
edges at 0.909 ns, and 12, 6 and 1,464 at 0.795 ns. The note lines of all
twelve runs are identical in the two simulators at both clocks.

The period sweep passes all twelve runs at 0.795, 0.83, 0.87, 0.909, 0.95
and 1.0 ns, where the release 2.0.1 bench passed 63 of 72 (run 055). In the
sign-off of both grades (run 056) the twelve runs pass on the RTL and on both
netlists at each grade's bench clock, and the BIST run on each final netlist:

=========================== ================== ==================
figure                      1.1 GHz, 0.909 ns  1.25 GHz, 0.795 ns
=========================== ================== ==================
bench runs on the RTL       12 of 12           12 of 12
gate-level runs             24 of 24           24 of 24
lines covered               98.4% (1,361)      98.4% (1,361)
branches covered            97.6% (603)        97.6% (603)
mutants caught, all         28 of 30           28 of 30
mutants caught, control     17 of 20           17 of 20
throughput                  8.807 Gsample/s    10.069 Gsample/s
frame gap                   42,024 cycles      42,024 cycles
QP answer latency           5 cycles           5 cycles
BIST cycles                 20,484             20,484
=========================== ================== ==================

The two grades draw the same mutants and catch the same ones, and the five
survivors are those of release 2.0 with the reasons given above. No mutant
survives at one clock and not at the other.

Weaknesses of the release 2.0.2 bench:

* dr8's release writes over ``bits_last`` keep fixed leads of 10 to 13 cycles,
  and their one required hit moves with the clock ratio, so they would fail
  well outside 0.795 to 1.2 ns.
* The dr8 aim and the serving window take ``reg_clk`` at its fixed period and
  ``clk`` at a whole number of picoseconds.
* Some shared bench code still waits in the time step of an edge that both
  clocks share: two register accesses waiting at once, a plan-end check
  started at a ``clk`` edge, the encoder's plan wait and the frame-start
  polls of ``run_case``, dr3 and regs. None of them changes a note line of
  the 24 logs compared.
* The sweep runs the RTL in the team simulator at seed 1 only.
* The PLAN_END count also reads 0 after 65,536 plan ends (mended in release
  2.1), and the deviation of a plan loaded while updates of the released plan
  are pending is checked only by the corrector bench, as in release 2.0.1.

Release 2.1
-----------

Release 2.1 changes the PLAN_END count and the revision marks through the
spare cells of both released layouts. Its RTL, model, bench and SVF generator
are the locked release 2.0.2 sources with the patch series in ``eco/``,
which ``make eco-source`` applies to a copy in each grade's build folder
(run 059):

================================ ============================================ ==========
change                           reason                                       run
================================ ============================================ ==========
expected ID 0x4E520201 and       the revision marks of release 2.1            059
IDCODE 0x54E52001, in the
register reads, the TAP runs and
the SVF replay
the scoreboard and the reference the count runs from 65,535 to 1              059
model take the new count, and a
host's count modulo 65,535 once
it is nonzero
the corrector bench checks the   the wrap is out of reach of the twelve runs  059
count across the wrap, 65,535 to
1 to 2, over 65,539 plan ends
the wrap run, ``+test=wrap``,    the wrap at the ports, with the pairing      059
65,537 frames at the 1 x 1       read and a host's count (design review
geometry, outside the sign-off   DR-37 to DR-39)
list (``make wrap``)
``clk_edge_after`` takes the     it overflowed after 2.1 ms of simulated      059
time through ``$floor``          time, which only the wrap run reaches
FRAMES compared as 16 bits       it was sign-extended from 32,768 plans on    059
================================ ============================================ ==========

The corrector bench and the wrap run pass on the patched copy at 0.909 and
0.795 ns and fail on the release 2.0.2 RTL. The wrap run at 0.909 ns reads
``PLAN_END reads 0x00000001, expected 0x00000002 after 65537 plan ends`` and
``the host counted 65536 plan ends of 65537`` there, and the corrector bench
``PLAN_END count 0 after 65536 plan ends, 1 expected``. The wrap run takes
38,012,123 cycles at 0.909 ns and 38,012,377 at 0.795 ns, about 580 cycles a
frame, in 236 and 225 s. The twelve sign-off runs pass on the patched copy at
every period of the sweep, 72 of 72 at each grade, and fail on the release
2.0.2 RTL at the revision marks.

The wrap run sends two 8 x 8 blocks a frame, the frame-end block 64 cycles
after the first, where the review planned one (DR-38). The RTL fits a frame
of one block on a zero CTU word: the sequencer's drain ends once the
accumulator is empty, which it still is while the frame's first result is in
the lanes, and the specification (section Frame phases) has the drain wait
for the lanes too. ``make wrap-one-block`` sends 64 such frames, fails at
both clocks with ``frame position 0 CTU 0: word satd 0 bits 0 nz 0, expected
satd 3960 bits 90 nz 16``, and stands in ``signoff/pending``. The twelve runs
pass their bank checks, so none of their frames meets the case.

Inside sign-off the changed bit rests on equivalence. Each grade's ECO
configuration runs the twelve runs on the patched RTL and on both netlists,
coverage and the mutant draw at the grade's bench clock, proves the ECO
netlist against its resynthesized netlist and against the patched RTL, and
holds the layout to the base (run 061). ``make eco-equiv`` proves the same
two steps with the team's equivalence checker:

=========================== ================== ==================
figure                      1.1 GHz, 0.909 ns  1.25 GHz, 0.795 ns
=========================== ================== ==================
bench runs on the RTL       12 of 12           12 of 12
gate-level runs             24 of 24           24 of 24
lines covered               98.4% (1,361)      98.4% (1,361)
branches covered            97.6% (603)        97.6% (603)
mutants caught, all         28 of 30           28 of 30
mutants caught, control     17 of 20           17 of 20
equivalence, both steps     proved             proved
=========================== ================== ==================

Weaknesses of the release 2.1 verification:

* A frame whose first result reaches the accumulator after its frame-end
  beat is mis-measured, and release 2.1 keeps that defect of the RTL.
* The wrap run's read that straddles the write of the 65,536th plan end is
  aimed by a fixed lead of 8 cycles. It met the write at both clocks, and the
  bench does not require it to.
* The patch search simulates the new cone on every pattern of its 17 inputs,
  but the terms that it reads from the base are judged on those patterns
  alone. Equivalence of the whole ECO netlist is the proof.
* The mutant draw, coverage and gate-level runs are those of the patched RTL,
  in which the count's bit 0 is one of about 36,000 compare points, so no
  drawn mutant need fall on it. The corrector bench and the wrap run are the
  tests of the change.

Release 2.2
-----------

Release 2.2 carries release 2.1's change set in the sources themselves: the
RTL, the model, the bench, the wrap cases and the SVF generator (run 064).
The bench expects the marks 0x4E520202 and 0x64E52001.

================================ ============================================ ==========
change                           reason                                       run
================================ ============================================ ==========
the drain run, ``+test=drain``,  the drain ends once the frame-end block's    064
45 frames held to the totals of  result is taken (*Design review*, DR-41)
the specification, also run at
the end of the geometry run
the workload reads GAP and holds the gap figure and GAP count to the same     064
it to ``gap_cycles``             edge
``rst_n`` stays low until four   the TAP's walk to Test-Logic-Reset can write 065
clk edges after the sixth tck    BIST_CONTROL, and a start seen after the
edge of the first TMS reset      reset begins a run (*Chip integration*,
                                 Resets)
================================ ============================================ ==========

The drain run fails on the release 2.1 accumulator at both clocks, with two
lanes and with one (a second top with ``defparam``), with 37 of its 45 totals
wrong (``drain frame of one block: PLAN_TOTAL reads 1, 32 expected``), and
passes on the release 2.2 RTL. Two blocks of one CTU fail up to 34 cycles
apart and pass from 35 on. ``make wrap-one-block`` fails on the release 2.1
RTL and passes on this one. The corrector bench passes at 0.909 and 0.795 ns
with 65,556 plan ends checked (run 068).

The period sweep (``make bench-sweep``) passes 72 of 72 on the release 2.2
RTL at 0.795, 0.83, 0.87, 0.909, 0.95 and 1.0 ns, the drain frames among them
in the geometry run (run 066).

Each grade's sign-off runs the twelve runs on the RTL and on both netlists,
coverage and the mutant draw at the grade's bench clock (runs 065 and 066):

=========================== ================== ==================
figure                      1.1 GHz, 0.909 ns  1.25 GHz, 0.795 ns
=========================== ================== ==================
bench runs on the RTL       12 of 12           12 of 12
gate-level runs             24 of 24           24 of 24
lines covered               98.4% (1,367)      98.4% (1,367)
branches covered            97.6% (606)        97.6% (606)
mutants caught, all         28 of 30           28 of 30
mutants caught, control     17 of 20           17 of 20
registers proved equal      11,707 of 11,707   11,707 of 11,707
wrap run, cycles            38,012,154         38,012,181
one-block wrap run, cycles  33,180             33,243
=========================== ================== ==================

Weaknesses of the release 2.2 verification:

* The drain run's totals are written by hand from the specification, so they
  do not follow a change of the model, and its flat frames reach neither the
  fit's division nor a spread of QPs.
* A frame-end result that never reached the accumulator would now hold the
  drain for good, where it ended the drain early before. No run reached such
  a state.
* The power-up case that the bench now avoids was seen only at gate level,
  from one random start of one netlist, and was not traced in a waveform.

Release 2.3
-----------

Release 2.3 mends the restart: a frame whose frame-end block is taken during
the restart or the clear after it is now drained and planned (*Design
review*, DR-42, run 070). The bench expects the marks 0x4E520203 and
0x74E52001.

================================ ============================================ ==========
change                           reason                                       run
================================ ============================================ ==========
four more drain frames, one      a frame of one block that cuts off a first   070
block each after a cut-off       pass was never planned (DR-42)
first pass, inside and outside
a 4 x 4 geometry (49 frames in
all)
``make drain``, the drain run    the lane count changes the order in which    070
with two lanes and with one at   results reach the accumulator
the grade's clock, in CI and
``make signoff``
================================ ============================================ ==========

On the release 2.2 RTL the drain run fails at both clocks with two lanes and
with one at its first new frame (``smp_ready high at edge 44050, 513 edges
after the frame end, with no plan loaded`` at 0.795 ns), and it then waits
for its watchdog, so the other three new frames were not seen to fail there.
With the sequencer mended alone, the frame inside the geometry reads
PLAN_TOTAL 16 where 140 is expected, since the clear zeroes its words. On the
release 2.3 RTL all 49 frames pass at 0.909 and 0.795 ns with either lane
count.

Each grade's sign-off runs the twelve runs on the RTL and on both netlists,
coverage and the mutant draw at the grade's bench clock (run 071):

=========================== ================== ==================
figure                      1.1 GHz, 0.909 ns  1.25 GHz, 0.795 ns
=========================== ================== ==================
bench runs on the RTL       12 of 12           12 of 12
gate-level runs             24 of 24           24 of 24
lines covered               98.4% (1,375)      98.4% (1,375)
branches covered            97.8% (609)        97.8% (609)
mutants caught, all         28 of 30           28 of 30
mutants caught, control     16 of 20           16 of 20
registers proved equal      11,708 of 11,708   11,707 of 11,707
wrap run, cycles            38,012,154         38,012,181
one-block wrap run, cycles  33,180             33,243
=========================== ================== ==================

The wrap runs and the gap (42,024 cycles) read as in release 2.2, since the
frames they send never restart. The period sweep (``make bench-sweep``)
passes 72 of 72 on the release 2.3 RTL at 0.795, 0.83, 0.87, 0.909, 0.95 and
1.0 ns, the new drain frames among them in the geometry run (run 072).

Weaknesses of the release 2.3 verification:

* The four new drain frames are flat and written by hand from the
  specification, like the other drain frames.
* A frame-end block taken during the clear itself, after the restart, was
  not reached. The stream's ready is low through the whole clear, so the
  ports cannot offer it.
* The sixth survivor rests on a reason from the RTL, not on a test.
