055 Period sweep of the bench
=============================

``make bench-sweep`` runs the twelve runs of the sign-off list on the RTL in
the team simulator with ``clk`` at 0.795, 0.83, 0.87, 0.909, 0.95 and 1.0 ns
(``SWEEP_PERIODS``), ``reg_clk`` and ``tck`` at their fixed 4 and 20 ns, at
most eight runs side by side (``SWEEP_JOBS``), and writes the table to
``build/bench_sweep/summary.txt``. A run passes only when its log names the
run and period, holds no error and ends with ``BENCH PASS``, and its exit
status is 0. The summary was seen to fail on a truncated log, a missing log,
an unreadable log, a missing exit status, a header of the wrong period and an
empty log. It is not part of CI.

On commit ee7d448, with the bench of release 2.0.1-1250, 63 of 72 runs
passed, and the nine failures were the two bench defects given in run 054.

On commit ae9ecff, with the revised bench, all 72 pass, in 33 s with three
runs side by side::

    12 runs at 6 clk periods: 72 passed, 0 failed

    run       0.795 ns  0.83 ns   0.87 ns   0.909 ns  0.95 ns   1.0 ns
    workload  pass      pass      pass      pass      pass      pass
    bist      pass      pass      pass      pass      pass      pass
    regs      pass      pass      pass      pass      pass      pass
    resets    pass      pass      pass      pass      pass      pass
    dr1       pass      pass      pass      pass      pass      pass
    dr2       pass      pass      pass      pass      pass      pass
    dr3       pass      pass      pass      pass      pass      pass
    dr4       pass      pass      pass      pass      pass      pass
    dr8       pass      pass      pass      pass      pass      pass
    geometry  pass      pass      pass      pass      pass      pass
    restart   pass      pass      pass      pass      pass      pass
    svf       pass      pass      pass      pass      pass      pass

Only seed 1 was swept. The sweep runs the RTL alone, in one simulator, so it
says nothing of the netlists, which sign-off runs at each grade's own clock.
