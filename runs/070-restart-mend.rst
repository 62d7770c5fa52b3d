070 Release 2.3 sources: a frame of one block that cuts off a first pass
========================================================================

A frame of one block whose four beats follow an unfinished frame back to back
was never planned. Its frame-start beat sends the sequencer from the first
pass to the restart, and its frame-end beat is taken three edges later, while
the restart is still counting. In the restart and the clear that follows it,
a frame end cleared the flag that sends the sequencer on to the first pass,
so at the end of the clear the sequencer went to the open phase and raised
``stream_open``. The frame was forgotten, ``qp_plan_ready`` never rose for it
and FRAMES did not count it.

Cause and mend
--------------

The sequencer (``rtl/nrc_seq.sv``) now keeps a flag that is set by a frame
end taken during the restart or the clear after it, and cleared by a frame
start. At the end of the clear the flag sends the sequencer to the drain with
``stream_open`` still low, so the sample stream stays closed until the clear
after the plan load, and the gap count starts at that frame end and runs
through the rest of the restart and the clear.

That alone planned the frame on zero words. The accumulator flushes a run
whose result carries the frame-end mark at once, so the block's CTU and
region words were written during the restart and the clear zeroed them. The
sequencer's new ``flush_hold`` (high in the restart and the clear) keeps the
accumulator from closing a run, so the block's run waits in its registers
until the drain. Holding the flush also holds a new run's start and the input
register, so no run is lost behind it. The mend costs one flip-flop
(``ended``) and its gates.

Test
----

The drain run (``+test=drain``, also run at the end of the geometry run)
gains four frames at GEOMETRY 4 x 4: a block with mark 0xD043 (both marks,
frame 1, CTU (1, 3)) after one block of frame 0 with mark 0x8001, all eight
beats at consecutive edges, and the same after three blocks and 64 idle
cycles; then both again with mark 0xD141, outside the geometry. Each plan is
held to its PLAN_TOTAL (140 and 16), its CTU, region and plan words, GAP, and
``smp_ready`` low from the frame-end beat to 250 edges after the plan load.
``make drain`` runs the drain run at the grade's clock with two lanes and,
through a second bench top that sets ``LANES`` to 1, with one.

========================================= ==================================== ==========================
run                                       RTL of release 2.2 (commit 0c8f157)  RTL of commit a156378
========================================= ==================================== ==========================
drain run, 0.795 and 0.909 ns, two lanes  BENCH FAIL at the first new frame    BENCH PASS, 49 frames
and one lane
the same, sequencer mended alone          BENCH FAIL: PLAN_TOTAL 16, 140       \-
(0.795 ns, two lanes)                     expected
sign-off list at 0.909 and 0.795 ns       \-                                   17 of 17 (bench check)
(``make bench``, with the marks of
release 2.3)
workload gap                              \-                                   42,024 cycles at both
========================================= ==================================== ==========================

The failing lines on the release 2.2 RTL, 0.795 ns, two lanes::

    35019.551 ns ERROR frame of one block inside the geometry after 1 cut-off block:
      smp_ready high at edge 44050, 513 edges after the frame end, with no plan loaded
    200000.000 ns ERROR watchdog: test drain still running after 200 us

and with the sequencer mended but the accumulator not::

    35388.232 ns ERROR frame position 3 CTU 7: word satd 0 bits 0 nz 0, expected satd 0 bits 32 nz 0
    35697.300 ns ERROR frame of one block inside the geometry after 1 cut-off block:
      PLAN_TOTAL reads 16, 140 expected

After the mend each of the four frames loads its plan 989 edges after its
frame end inside the geometry and 976 outside it, at both lane counts and
clocks.

The revision marks become ID 0x4E520203 and IDCODE 0x74E52001 (commit
a6ff321), so that software and the tester can tell the mended silicon from
release 2.2.

Not covered
-----------

The release 2.2 bench stops at its first failing frame and waits for its
watchdog, so on the release 2.2 RTL only the first new frame was seen to
fail. The frames are flat, with a default slope, like the other drain frames,
and their totals are written by hand from the specification. A frame-end
beat taken during the clear itself was not reached. By the edges of the
stream's ready it cannot be reached at the ports, since the stream closes
within the restart's first three edges and opens again only at the end of
the clear.
