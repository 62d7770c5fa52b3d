059 Release 2.1 change set and the wrap runs
============================================

Release 2.0.2 counts ended plans in PLAN_END bits 15:0 from 65,535 to 0, so a
count of 0 no longer means that no plan has ended once 65,536 plans have
ended. Release 2.1 makes the count run from 65,535 to 1. The change set is
the patch series in ``eco/``, applied by ``make eco-source`` to a copy of the
locked sources in each grade's build folder.

================================== ================================================================
patch                              changes
================================== ================================================================
0001-plan-end-count-rtl            bit 0 of the count's next value is ``~count[0] | &count[15:1]``,
                                   bits 15:1 keep ``count + 1``; ID minor revision 0x01, IDCODE
                                   version 0x5
0002-plan-end-count-model          the reference model and the bench's scoreboard take the new
                                   count; a host's plan count modulo 65,535 once nonzero
0003-plan-end-count-bench          expected marks 0x4E520201 and 0x54E52001; the corrector bench
                                   checks 65,535 to 1 to 2 over 65,539 plan ends; the wrap run
                                   (``+test=wrap``) and its cases; two long-run bench defects
0004-revision-marks-svf            the SVF generator's IDCODE
================================== ================================================================

The wrap run drives 65,537 frames at the 1 x 1 geometry. Around the 65,535th
to 65,537th plan ends, and after plan ends 1, 30,000 and 60,000, it reads
PLAN_END and DEVIATION by the pairing read against the model and checks a
host's plan count. One pairing read straddles the write of plan end 65,536:
its first read returned 0x0002FFFF at both clocks and was repeated, as the
interface prescribes. It is a make target with a wall-time watchdog
(``WRAP_TIMEOUT``, 1,000 s), outside the twelve sign-off runs (design review
DR-37).

Two bench defects showed only in the wrap run's length and are mended in
0003: ``clk_edge_after`` in the port interface converted a time with
``$rtoi`` and overflowed after 2.1 ms of simulated time, and FRAMES was
compared sign-extended from 32,768 plans on.

Frames of one block
-------------------

The review planned frames of one 8 x 8 block each (DR-38). On the release
2.0.2 RTL such a frame is fitted on a zero CTU word::

    503.131 ns ERROR frame position 0 CTU 0: word satd 0 bits 0 nz 0, expected satd 3960 bits 90 nz 16
    503.131 ns ERROR frame position 0 region 0: word 0x00000000000000000000000010000000, expected slope 256 offset -391

The sequencer's drain ends once the accumulator is empty (phase DRAIN waits
for ``accum_idle``), and the accumulator is still empty while a short
frame's first result is in the lanes. In a probe trace the frame-end beat was
accepted at edge 379, the drain began at 380 and the fit at 381, and the
first lane result reached the accumulator at 394. The specification has the
drain wait for the lanes too (section Frame phases), so this is an RTL
defect, present in release 2.1, whose RTL is locked for the metal-only
change. On a scratch copy of the RTL whose drain waits 64 cycles before it
looks at ``accum_idle`` the one-block run passed; that copy is not part of
the project. The wrap run therefore sends two blocks a frame, the frame-end
block 64 cycles after the first, and ``make wrap-one-block`` (64 one-block
frames) stays as a listed miss in ``signoff/pending``. It fails at 0.909 ns
and at 0.795 ns (``479.782 ns ERROR frame position 0 CTU 0: word satd 0 bits 0
nz 0, expected satd 3960 bits 90 nz 16``) with 457 errors.

Results
-------

On the patched copy, in the team simulator:

=============================== ============================== ==============================
run                             0.909 ns                       0.795 ns
=============================== ============================== ==============================
``make eco-corrector``          pass, 2 s                      pass, 2 s
``make wrap``                   pass, 38,012,123 cycles,       pass, 38,012,377 cycles,
                                65,537 frames, 236 s           65,537 frames, 225 s
``make wrap-one-block``         fails, 457 errors              fails, 457 errors
twelve design-description runs  12 of 12                       12 of 12
=============================== ============================== ==============================

The sweep of the twelve runs on the patched copy (``tools/bench_sweep.sh``
on ``eco/design.json`` and ``eco/design_1250.json`` at 0.795, 0.83, 0.87,
0.909, 0.95 and 1.0 ns) passed 72 of 72 on each, in about 40 s, with the
figures of release 2.0.2 (8.807 Gsample/s, gap 42,024 cycles, QP latency 5,
BIST 20,484 cycles). The wrap run also passed in the sign-off simulator at
0.909 ns (213 s) with the same note lines. The model's own tests
(``model/test_model.py``) pass on the patched copy, 42 tests, and fail on the
release 2.0.2 model (``AssertionError: 262144 != 262145``).

Both benches fail on the release 2.0.2 RTL (patched bench and model, scratch
copy outside the project):

* corrector bench, both clocks: ``ERROR PLAN_END count 0 after 65536 plan
  ends, 1 expected`` and ``ERROR PLAN_END count 3 after 65,539 plan ends,
  wrapped 0 times``.
* wrap run, both clocks: ``ERROR pairing read across the write of plan end
  65536: PLAN_END reads 0x00030000, expected 0x00030001 after 65536 plan
  ends``, ``ERROR plan end 65537: PLAN_END reads 0x00000001, expected
  0x00000002 after 65537 plan ends`` and ``ERROR the host counted 65536 plan
  ends of 65537``.
* the twelve runs at 0.909 ns: ``ID: register 0x000 reads 0x4e520200,
  expected 0x4e520201``, ``IDCODE after Test-Logic-Reset reads 0x44e52001,
  0x54e52001 expected`` and ``SVF line 17: SDR 32 reads 0x44e52001, expected
  0x54e52001``.

A corrector whose count sticks at 65,535 fails the corrector bench with
``PLAN_END count 65535 after 65536 plan ends, 1 expected``.

Not run here: the three other bad corrector copies of the bench notes with
the new bench, and the 65,537-frame one-block run (64 frames show the miss).
The wrap run's read that straddles the write of plan end 65,536 is timed by a
fixed lead of 8 cycles; the straddle was met at both clocks, and the bench
does not require it.
