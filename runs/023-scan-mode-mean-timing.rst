023 Functional ports from the mean arrival in the scan modes
============================================================

Release 1.0 timed the sample, encoder and register ports in shift and
capture against the clock pin with a minimum delay of 0. Every such input
then needed about one FF insertion delay of data delay, which the flow gave
with 19 to 21 SLVT delay cells a sample port. In the chip these ports are
driven and sampled by registers on the test clock that are balanced to the
block's mean arrival, so the limits now time them from the mean arrival in
the scan modes as well, and keep ``rst_n`` and ``reg_rst_n`` at the pin.

Before any layout change, the sign-off timing checks (``--only
sdc,slack,constrained,exceptions``) ran on the release 1.0 layout with the new
``tester.sdc``. All four passed, with hold at +10.3 ps, since that layout's
port chains are longer than the new check needs.

Changes
-------

* ``constraints/tester.sdc`` is written by interface: the sample and encoder
  ports from the mean arrival of ``clk``, the register port from that of
  ``reg_clk``, and the resets, scan and TAP ports against their clock pins.
* The port buffers and the port delay cells became RVT BUFx2. Setup on the
  ports has hundreds of ps to spare, so no port needs the SLVT cells that kept
  most of their SS delay at FF.
* The port delay stage judges hold at FF in every mode, in place of the
  capture scenes alone.

The layout was built again from the floorplan (``make layout``, 8 threads) in
the working tree at commit de4efb7, and a whole sign-off ran on it.

Result
------

The sign-off ends in ``SIGNOFF FAIL`` with 28 checks passed and one failed,
the record check, whose figures are still those of release 1.0 (cell area,
setup slack and wire length lie outside their 2% bars). Every timing, layout
and function check passes.

=================================== ============ ============
figure                              run 020      run 023
=================================== ============ ============
placed cells                        57,049       52,962
port delay cells                    4,546        708
setup slack, func SS (ps)           +0.6         +35.9
hold slack, FF (ps)                 +9.5         +8.0
power at the workload (mW)          62.33        62.29
SLVT share                          10.84%       2.2%
=================================== ============ ============

Setup is now set by the fitter's multiplier (``u_fitter.multiplier[18]`` to
``u_fitter.partial_2[19]``), and no port is among the worst paths. The
worst hold endpoint is a sample port, at +8.0 ps, below the repair margin of
10 ps that the flow meant to keep. The trim stage had read +11.4 ps on it:

::

    hold, func, FF, smp_mark[5] to u_input.port_mark[5]/D (ps)
                                        flow      sign-off
    reference register, early arrival   123.2     121.4
    data arrival at D                   164.2     161.5
    clock at the register, late         140.1     141.0
    slack                               +11.4     +8.0

Diagnosis
---------

The port budgets count from the register nearest the mean clock arrival.
The flow times both corners in one session, so one register serves both
corners there, while sign-off picks the register at each corner in a session
of its own. At FF the flow's register lies 1.8 ps later than sign-off's,
which moves every port path's hold by that much. The other 1.6 ps come from
the flow's own extraction against sign-off's (data path and clock).

Fix
---

The port trim stage on the routed layout now measures, in its own session,
how far the register that its constraints count from lies from the register
nearest the FF mean, and adds one port delay cell to each sample, encoder or
register input whose hold at FF is below the margin plus a 2 ps guard plus
that offset (commit d375f94). The guard is the 1.6 ps above, rounded up. Run
024 is the layout with that stage.

Not run
-------

The hand-off views, ``make paths`` and DRC draws beyond the whole run's were
not run on this layout.
