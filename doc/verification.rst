Verification
============

The block is verified at its ports by one self-checking testbench, written
from the specification and the interface without the RTL, against vectors of
the reference model. Each run is selected by ``+test=NAME``, and the run
names are the ones that the design review table gives. The runs, the checks
made in every run and the figures are described in the testbench notes (Runs,
Checks in every run, Figures).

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
measures line and branch coverage (``coverage``). The bench gives these
figures on the RTL:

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

In the whole sign-off run on layout run 014, every run passed on the RTL and
on both netlists (gate-level check 24 of 24), coverage reached 98.4% of lines
and 97.5% of branches, and the drawn mutants were caught 26 of 30 over all
modules and 17 of 20 in control logic, against bars of 26 and 14.

Own checks
----------

The four-state check (``make xcheck``) starts the block from all unknown,
holds both resets and TMS high, and requires every control output to be known
(design review DR-6). It passes on the RTL and on the placed netlist, and it
fails, as it must, when the TMS reset is left out. It also passes on the final
netlist of run 014, with its 322 clock gates.

The scan shift simulation (``make scan-shift``) flushes all 24 chains of the
final netlist and shifts a pseudo-random pattern through them, and it checks
the latency and parity of every chain against the chain report. *Nickeline-RC
test*, section *Scan*, gives its runs. It passes on the final netlist, and it
fails when one chain skips a flip-flop.

``make check-targets`` holds two figures to the specification: the SLVT share
of the final netlist's instances, fill and tap cells excluded (at most 28%),
and the core clock skew that the sign-off report gives as ``clock_skew_ns``
(at most 80 ps). A missing report or figure fails. The macros count as
instances. On the final netlist of run 014 the SLVT share is 10.71% (6,209 of
57,965 instances) and the skew 36.7 ps, and the check passes. On the final
netlist of run 009, before any sign-off report of that layout existed, it
failed on the missing report, and against the kept sign-off report of commit
b3df357, which is of an earlier layout, it read 58.1 ps and passed. It failed, as it must, on a copy of that
report with the skew set to 81.2 ps and on a copy of the netlist with three
common cell types renamed to SLVT (34.85%).

Both run in ``make signoff`` after the sign-off command and the other own
checks.

Compare points left to simulation
---------------------------------

The sign-off RTL check proves the netlist register by register, and every
point it cannot prove within its effort rests on 20,000 random cycles. Each
such point is an output bit of a multiplier. Synthesis builds a product in
another structure than the reference, and the proof does not reach the middle
bits of the two. The operand registers of every multiplier are proved, and no
group holds an unreachable state or a hidden encoding, so the RTL is not
changed for them.

======================================================== ======= =======
group                                                    run 014 now
======================================================== ======= =======
CTU and region index (row times columns) in u_accum      10      8
CTU count (rows times columns) in u_corrector            5       5
partial products of x * x and x * y in u_accum           40      39
partial products of the region fit in u_fitter           58      54
total, of 35,996 points (run 014) and 35,816 (now)       113     106
======================================================== ======= =======

The run 014 column is of the final netlist. The other is of the placed netlist
of the RTL with the register trim of review row W-4, whose narrower fitter
partial products and missing bit 1 of x * x take away seven points. A
synthesis that may drop or join registers leaves 107 points to simulation on
its placed netlist, and the check still pairs every register.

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

These mutants of the mutant check change no value at the ports under any
stimulus that the specification allows, so no testbench run can catch them.
The draw on the RTL with the registered report port (commit 9bd5f37) leaves
seven of them, four of 30 and three of 20 control mutants; the ``turn`` row
below survived an earlier draw and is not in this one. The reasons follow
from the RTL, except for the lane 1 frame-end flag, which is only observed.

========================= ===================================== =======================================================
place                     change                                reason
========================= ===================================== =======================================================
``nrc_lane``, lane 0      a level bit inverted in the nonzero   The nonzero count goes only to the nz field of the CTU
                          test                                  word (bits 15:0). The accumulator reads that field back
                                                                only to add to it, the region point uses satd and bits,
                                                                and the allocator reads satd.
``nrc_seq``               clear word forced to 0 in the fit     The clear word is already 0 in the fit phase. Every
                          phase                                 clear and every restart wait ends by wrapping it from
                                                                255 to 0, and reset clears it. All 256 words are still
                                                                cleared.
``nrc_sram_ctu``, bank 3  output register loaded every cycle    The macro changes ``rd_out`` only on a read, so loading
                          (``read_pending`` stuck at 1)         the output register in every cycle gives the value that
                                                                loading it after each read gives. The enable only saves
                                                                power.
``nrc_lane``, lane 1      ``res_end`` lost while a result       The flag is lost only if the frame-end result of lane 1
                          waits in the result register          lands before the lane 0 result ahead of it has been
                                                                taken. Lane 1 gets each block four or more beats after
                                                                lane 0 and has the same latency, and the accumulator's
                                                                update slot is free within three cycles, so a lane 1
                                                                result did not wait once in any run, the stream stalled
                                                                40% of cycles included (lane 0 results did wait there).
                                                                The order breaks after a frame-start block during a
                                                                first pass, where the RTL fails without a mutant (Open
                                                                failures). This is observed, not proved.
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
``nrc_accum``             ``turn`` not cleared by reset         ``turn`` is also cleared by every frame start. After a
                                                                reset the lanes are empty and the input drops beats
                                                                until a frame-start block, whose frame start pulse
                                                                clears ``turn`` before that block's result arrives.
``nrc_alloc``             the plan start sets the search state  ``plan_start`` rises only when the sequencer leaves the
                          outside IDLE                          wait for the plan map. It enters that wait on
                                                                ``search_done``, which the allocator raises at the edge
                                                                that returns it to IDLE, so ``plan_start`` is never high
                                                                outside IDLE.
========================= ===================================== =======================================================
