Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading later added five cases. Each
row below gives the failing case, its severity, the fix taken in the
specification or the RTL, and the testbench run (``+test=NAME``) or layout run
that covers it. Runs are listed in *Verification*.

First review
------------

===== ============================================== ======== ============================================== ====================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ====================
DR-1  Flat content (letterbox bars, black frames,    high     Floors on n and on the denominator, overflow   dr1
      colour bars) gives a zero denominator and               test before the division, a programmed
      numerator, so a restoring divider returns all           default slope, every slope clamped to a
      ones and the search is pinned near the probe.           positive range, log2 of zero as a floor
                                                              code and a saturating exp2, all inside the
                                                              fixed fit schedule.
DR-2  BIST start state survives rst_n, so a pulse    high     The BIST enable is a clk register cleared by   dr2
      of rst_n with TCK stopped re-runs March C-              rst_n and set only by a synchronized 0-to-1
      over live data.                                         change of the TAP's start bit seen outside
                                                              reset. Test-Logic-Reset clears the start bit.
DR-3  Plan write reads the banks after a clear has   medium   The allocator owns the CTU and region banks    dr3
      wiped them, when the encoder's last report of           from search to the end of plan write, and the
      the previous frame comes late.                          clear follows the plan write.
DR-4  rst_n during a final pass pairs later plans    medium   A frame number in the stream marks, stored     dr4
      with the wrong frames, and neither side can             with the plan, shown on ``qp_plan_frame``,
      tell.                                                   checked on ``bits_frame`` and on
                                                              ``qp_req_frame``. After rst_n beats are
                                                              discarded until the next frame start.
DR-5  Reset effects stated at the pin cannot hold    medium   Reset effects are counted in clock edges       resets
      with synchronous resets, and a core reset               after the pin edge with the fate of a
      during a register access breaks the handshake.          transfer in that window. The crossing is
                                                              reset from the register side alone.
DR-6  From all unknown, TMS high never resolves the  medium   A five-flop TMS-high detector forces           four-state check
      TAP state in four-state simulation, and clock           Test-Logic-Reset, and the synchronized reset
      gates enabled from unit state block the                 forces every clock gate on.
      synchronous reset.
DR-7  The IR-drop limit was converted at the wrong   high     The drop is computed at the slow corner with   power and ir run
      corner and with a macro power that is the               each macro's power set to at least its stated
      same for all three macro sizes.                         3, 5 or 6 mW.
DR-8  A registered ``bits_ready`` lets a second      medium   Two-entry skid buffers behind every            dr8
      report in over one that waits for the plan              registered ready that can fall (bit reports,
      map.                                                    sample stream).
===== ============================================== ======== ============================================== ====================

Second review
-------------

===== ============================================== ======== ============================================== ====================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ====================
R2-1  A degenerate fit with intercept ``sy / n``     high     The intercept is ``(sy - b * sx) / n`` with    dr1, model self-test
      predicts bits orders of magnitude off (four             the stored slope for every region, so the
      points at x = 10, y = 12 predict 2**22 bits             line passes through the mean point.
      where 2**12 were measured).
R2-2  A TAP reset after an earlier run turns a       high     The TAP holds a start level that               dr2
      start toggle from 1 to 0, which the core                Test-Logic-Reset clears to 0, and the core
      takes as a start.                                       starts only on its 0-to-1 change.
R2-3  QP requests carry no frame number, so after    medium   ``qp_req_frame`` is added; a request of        dr4
      rst_n the rest of one frame is answered from            another frame than the loaded plan's is
      the next frame's plan without the fallback              answered with the fallback QP.
      flag.
R2-4  Region points taken at a change of CTU are     medium   The frame store must send every block of a     workload
      wrong when a CTU arrives in several runs.               CTU contiguously (interface rule). Bench
                                                              frames carry several blocks per CTU.
R2-5  A configuration write takes effect at once,    medium   Configuration goes to a shadow set, loaded at  regs
      in mid-frame or mid-plan.                               the next accepted frame-start block after a
                                                              commit; the corrector's settings and the
                                                              geometry travel with the plan.
===== ============================================== ======== ============================================== ====================

Weaknesses found later
----------------------

These were found while the units were written and tested, and while the
scan-mode port timing was changed for release 1.1.

===== ============================================== ======== ============================================== ====================
id    failing case                                   severity state                                          covered by
===== ============================================== ======== ============================================== ====================
W-1   A frame-start block during a first pass (the   low      Fixed: every block carries a frame bit that    restart
      frame store dropped a frame end) restarted the          the accumulator checks, and the lanes' round
      frame while blocks of the cut-off frame were            robin runs on across frames. The sequencer
      still in the lanes, which hung the drain or             waits 256 cycles, clears the banks and
      mixed them into the new frame.                          resumes.
W-2   ``bits_valid`` reached the next-state logic    medium   Fixed: every report input has a port register, bench (dr8, every
      of ``bits_ready`` and the report entry before           the report enters the buffer one edge after    run checks that
      a register, against the rule that every input           acceptance, and ``bits_ready`` is computed     bits_ready is never
      is registered at the port, so its scan-mode             from registered state, low in the cycle after  high twice running)
      hold window was closed.                                 each high one. Reports take one more cycle.
W-3   The sample ports' window between functional    medium   Fixed in the layout: the clock tree is SLVT    whole sign-off
      setup (450 ps budget from the mean clock                and every clock gate is copied for each        run (slack)
      arrival) and the tester's scan-mode hold                cluster of 24 registers, which takes the mean
      (against the pin, minimum delay 0) was closed           arrival at SS from 306 to 208 ps, and the
      at 306 ps of clock insertion delay at SS.               port paths get SLVT delay cells ahead of any
                                                              hold repair (runs 011 to 013). Release 1.1
                                                              times these ports from the mean arrival in
                                                              the scan modes, so the window is gone and
                                                              the delay cells with it (run 024).
W-4   Registers that serve no function: 66 bits of   low      Fixed in the RTL: the bits are removed or      bench, mutants,
      the RTL were constant (the even level costs,            taken from the register they copy, at the      coverage; synthesis
      bit 1 of x squared, a search bit), read by no           same paths. A synthesis free to drop or join   without the keep
      logic (low product and cost sum bits) or                registers then removes only the SRAM input     policy; whole
      copies of another register (butterfly parity,           registers, which stay for placement (see       sign-off run 020
      sign copies in the fitter, ``ctu_we``). The             *Microarchitecture*, *Equal registers*).
      keep policy of synthesis held them as cells.
W-5   The routing stage's hold repair put RVT        medium   Fixed in the layout: a port trim stage on the  whole sign-off
      buffers on sample port chains whose routed              routed layout swaps the chains' RVT and LVT    run 020 (slack)
      hold then had 22 to 26 ps to spare, and the             cells for SLVT and removes spare port delay
      flow's two-corner session read their setup              cells while hold at FF stays at the repair
      13 ps high, so 87 sample ports missed setup             margin (runs 018 and 019).
      by up to 14.7 ps at sign-off.
W-6   Timed from the mean arrival in the scan        medium   Kept at the pin: the scan-mode constraints     whole sign-off
      modes like the functional ports, the resets             time ``rst_n`` and ``reg_rst_n`` against       run 024 (slack,
      would get no delay. A reset controller flop             their clock pins with a minimum delay of 0,    shift and capture
      on the block's clock pin changes the reset              so the layout pads their paths. Their first    at FF); make paths
      some 25 ps after the edge, while the first              synchronizer stages keep +84.2 to +95.4 ps     in run 024 (class
      synchronizer stage needs it no earlier than             of hold at FF in run 024.                      reset)
      150 ps at FF (run 024), so capture would
      take the new reset one cycle early.
W-7   A chip that drives ``reg_*`` from a tester     medium   Fixed in the integration notes: each port      make tester-hold,
      pin and changes them at the block's FF mean             group's inputs must hold until the latest SS   run 024
      arrival (121.5 ps after the edge at the pin)            register arrival plus 8 ps (242.7 ps for the
      misses hold by 46.1 ps on an SS die, whose              register port), and ``make tester-hold``
      register clocks arrive up to 234.7 ps after             times capture at SS with that change.
      the edge.
===== ============================================== ======== ============================================== ====================
