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

These were found while the units were written and tested, while the
scan-mode port timing was changed for release 1.1, and while the release 1.2
bench was written.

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
W-8   A host that holds a write request high         medium   Fixed in release 1.3: the front end's reset    resets (held-request
      through ``reg_rst_n`` gets it served a second           no longer clears its request pipeline, so the  section) on the
      time: ``reg_ack`` rises 9 reg_clk edges after           held request stays up at the core end, whose   release 1.3 copy and
      the reset ends, against the interface notes'            blocked flag holds it until it falls. Releases netlists (run 034)
      rule that a held request is not served again.           1.1 and 1.2 keep the fault.
      A write to CONTROL then acts twice.
===== ============================================== ======== ============================================== ====================

Review of the release 1.2 change
--------------------------------

One reviewer read the requirements, the plan with its new section and the
release 1.1 RTL of the corrector, register block and TAP, and the record of
run 024. Five faults were shown and fixed in the plan before any work. The
bench runs named below are those of the patched copy of the sources, and the
ECO sign-off is run 029.

===== ============================================== ======== ============================================== ==================================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ==================================
DR-11 A running DEVIATION is overwritten within      high     DEVIATION holds the final figure of the last   Bench on the patched copy. The
      microseconds of the frame's end, because the            ended plan. PLAN_END, written at the same      workload checks the next plan's
      next plan loads about 2,090 cycles after the            edge, gives the count of ended plans, the      first applied report, and every
      last report and its first report follows                plan's frame and whether CONTROL released it.  run ends with a plan-end read.
      within one CTU's coding time. A host that               A count of 0 after rst_n, and a count that     dr8: CONTROL releases in each
      reads once a frame then sees one CTU's                  does not move over a fallback-only frame, tell phase of the update pipeline. dr4:
      deviation of the next frame. A frame coded on           those cases apart.                             fallback-only frames. resets:
      fallback answers alone, and the value after                                                            rst_n alone in mid-frame. regs:
      rst_n, read like real figures.                                                                         reads across the write edge.
DR-12 The 53 new flip-flops change every scan chain, medium   The ECO recuts all 24 chains by the release    Scan shift simulation and
      because 20 chains of 484 and 4 of 483 (11,612           1.1 rule with as few changed scan links as     floorplan check on the ECO layout,
      in all) cannot take them without every chain            that allows, writes a new chain report for     shift hold at FF in the ECO
      growing. Stitched into the nearest chains,              both scan checks and repairs shift hold on     sign-off (run 029), and the count
      they would break the balance within one                 every changed link. The latency and parity     of changed links in the ECO
      flip-flop, and both scan checks would still             table of the test notes gives both releases.   record.
      read the release 1.1 chain report.
DR-13 The [frozen] layers of the ECO sign-off cannot medium   The [frozen] table keeps M8, M9 and the vias   ECO sign-off (run 029): frozen,
      keep M1 to M7, since signals and the power              above M7, which carry power alone. The grid    grid, lvs, ir.
      grid share them and the new nets of the ECO             below M8 is held by the grid, LVS and IR
      are routed there.                                       checks of the ECO sign-off.
DR-14 The nearest clock leaf to the new flip-flops   medium   The new flip-flops take the ungated leaf that  Equivalence of the ECO netlist
      can be a gated one (one of the fitter's clock           clocks the corrector's deviation register,     with the resynthesized patched
      gate copies), which would clock DEVIATION only          found by a query on its clock pin and checked  RTL, and the bench's DEVIATION
      during a fit.                                           against the cluster size and slew limit, or    checks on the ECO netlist
                                                              one new leaf buffer on its parent net. The ECO (gate-level simulation in the ECO
                                                              took the new buffer, because the leaf had 32   sign-off, run 029).
                                                              sinks and 85 would exceed the cluster size of
                                                              64.
DR-15 The test program still expects the release 1.1 low      The SVF generator, the SVF, the bench's        Bench on the patched copy: svf,
      IDCODE (0x14E52001 under a full mask), so a             expected values and the test and integration   and the IDCODE and ID reads.
      release 1.2 part fails at the first data scan.          notes change with the revision marks. The
      The bench expects the release 1.1 ID as well.           hand-off SVF comes from the ECO build.
===== ============================================== ======== ============================================== ==================================

Review of the release 1.3 change
--------------------------------

One reviewer read the requirements, the plan with its release 1.3 section, the
release 1.1 RTL of the register block and its synchronizers with the release
1.2 patch, the interface, specification, integration, constraints and review
notes on the register port and its resets, and the bench's register driver and
reset tasks. Five faults were shown and fixed in the plan before any work.

===== ============================================== ======== ============================================== ==================================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ==================================
DR-16 A reg_clk flag that remembers a request held   high     No flag. The request pipeline is left out of   The resets run on the release 1.3
      through ``reg_rst_n`` is set while the front            the front end's reset, and the core end's      copy: the access in the first
      end is still in reset (edges 4 to 7 after a             blocked flag holds a request that was up       cycle after each reset and the
      minimum reset that falls after edge 0), so it           across the crossing reset.                     held-request section, in RTL and
      also catches a request raised after edge 5                                                             gate simulation (run 034).
      for the first access after the reset, which
      then never gets ``reg_ack``.
DR-17 A thirteenth bench run for the held request    high     The held-request case is a section of the      Design and bench checks of the
      fails the design check, which takes twelve              resets run, and its own make target and        release 1.3 configuration, in CI
      runs at most, so no sign-off could pass.                pending row are removed.                       and in its sign-off (run 034).
DR-18 The revision marks give the registers          medium   [frozen] keeps the placement of every start    Frozen check of the release 1.3
      ``u_regs.read_data[0]`` and                             cell that the patch does not remove, with the  sign-off, and the cell counts of
      ``u_tap.data_shift[28]`` new cones, and their           removed cells listed under except, and the     the ECO record (run 033).
      old gates are swept. Sign-off counts a removed          clock tree. The change is stated as not
      cell as a placement change, so a [frozen]               metal-only, with the spare and revision cells
      placement of every start cell fails whatever            that would have made it so.
      the fix.
DR-19 With the reset gone from the request           medium   Both reset gates stay in place, each with its  Hold at FF on ``reg_req`` in the
      pipeline, the gates ahead of ``port_request``           reset input joined to its data input, and are  release 1.3 sign-off,
      and ``request`` die. Swept, they leave                  kept out of the sweep. The FF hold on          ``make tester-hold`` on the
      ``reg_req`` running from its port buffer into           ``reg_req`` and the tester rule are measured   release 1.3 layout, and the
      a flop, which needed delay cells for hold on            again.                                         ECO record's cell counts (run
      ``reg_addr`` and ``reg_wdata`` in run 024.                                                             033).
DR-20 A fifth patch in eco/ also patches the release medium   The release 1.3 patches stand in a folder of   ``make signoff`` in a clean
      1.2 copy, so the release 1.2 database would             their own with their own design description    checkout, with the release 1.1 and
      hold the fix, its final DEF would no longer be          and copy, and the release 1.2 patch list is    1.2 final DEFs identical to runs
      run 029's, and the release 1.3 ECO would start          pinned to its four patches.                    024 and 029 (run 035).
      from a base that already holds its change.
===== ============================================== ======== ============================================== ==================================

Review of release 2.0
---------------------

Four faults were found in the plan of release 2.0, a full mask set with the
function of release 1.3, and fixed in it. The runs named below are those of
the release 2.0 layout.

===== ============================================== ======== ============================================== ==================================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ==================================
DR-21 A new clock tree moves the mean clock arrivals high     Each tree is built to the release 1.3 mean     ``make clock-arrivals`` and ``make
      to which the chip has balanced its own trees.           arrival at SS, with delay cells at its root    tester-hold`` on the release 2.0
      The sample inputs keep +10.0 ps of hold from            where it falls short, and must stay within 5   layout against the release 1.3
      the block's mean with a minimum delay of 0,             ps of the release 1.3 means of ``clk``,        tables (run 038).
      and earlier rebuilds moved the mean by up to            ``reg_clk`` and ``tck`` at SS and FF and of
      8.6 ps at FF and 24 ps at SS and the register           the tester rule. A figure that moves further
      port's tester rule by 7 ps.                             is published in *Chip integration*, and the
                                                              README states that the chip must rebalance.
DR-22 With spare flip-flops on ``clk`` alone, a fix  medium   The spare group of the register front end      The scan shift simulation and the
      in the ``reg_clk`` or TAP domain must move a            holds a ``reg_clk`` flip-flop and that of the  chain report on the release 2.0
      spare's clock pin to another tree, which                TAP a ``tck`` flip-flop. Each is stitched      layout, and the spare table of run
      changes two trees and needs a lockup latch.             among the flip-flops of its clock in chain 0,  038 with the clock of each spare
                                                              whose lockup latches stand at the changes of   flip-flop.
                                                              clock, and is counted in the chain balance.
DR-23 The spare groups hold none of the cells that   medium   The groups hold generic gates, onto which a    The spare mapping count of run
      the ECOs used (four AO32, one AO331 and one             patch is mapped by function. The release 2.0   038. The frozen check of the first
      AND5 in release 1.3), so a patch as                     record maps the release 1.2 and 1.3 cones onto metal-only release with the base
      synthesized does not fit them, and the ECO              the gates near their registers and counts what layers kept (not yet run).
      stages add new cells in any case.                       they take. An ECO stage that maps a patch onto
                                                              spare cells is left to the first metal-only
                                                              release.
DR-24 The release 1.3 pin table cannot be rebuilt    low      The table is committed as interface data that  ``make pin-check`` in ``make
      from the main branch, which no longer holds             names the tag and the command that wrote it.   signoff`` on the release 2.0
      the release 1.2 and 1.3 patches.                        The same table script reads the release 2.0    layout, and its failing trial on a
                                                              abstract in every build, and an own check      moved pin (run 038).
                                                              compares the two.
===== ============================================== ======== ============================================== ==================================

Review of release 2.1, withdrawn
--------------------------------

Release 2.1 was planned as a metal-only change that discards the reports still
in the corrector's update pipeline when a plan loads early. Its review showed
that the case cannot arise at the block's ports, so the release was withdrawn
and release 2.0.1 was planned in its place. The other two findings wait for a
later change of the corrector.

===== ============================================== ======== ============================================== ==================================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ==================================
DR-25 A metal-only discard of the reports still in   high     The release was withdrawn. The specification   ``make corrector``
      the corrector's update pipeline at an early             states the bound (section Plan end), and the   (capture_at_load) and ``make
      plan load cannot be seen at the ports: a                early load stays covered at the corrector's    release-to-load`` on the sign-off
      release empties the five stages within 6                own boundary.                                  runs (shortest distance 76 cycles,
      cycles, and the next load follows the plan                                                             in dr3).
      write, N + 22 cycles after the release at the
      least.
DR-26 A report of the next frame checked in the      medium   None now. A later change of the corrector      None now.
      cycle of a plan load is dropped and counted as          states this cycle's outcome in the
      stale, while one a cycle later meets the new            specification before it is mapped.
      plan.
DR-27 Reports are taken at most once every four      low      None now. A later bench names that pairing     None now.
      cycles, so two reports stand in the five                alone.
      stages only as the update stage and the
      checked entry.
===== ============================================== ======== ============================================== ==================================

Review of release 2.0.1
-----------------------

Release 2.0.1 is a layout revision of release 2.0 that gates the registers in
synthesis and repairs hold at its causes, on the same RTL and bench. Its review
found five faults in the plan, each fixed in it. Synchronous resets and the TMS
reset behind an inferred gate, the first cycle after reset, scan shift, the
BIST, the port registers and the 10% power aim were worked through and nothing
failed.

===== ============================================== ======== ============================================== ==================================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ==================================
DR-28 The lanes' block buffers already sit behind    high     No register sits behind two gates. The         The clock tree stage's report of
      the lane's RTL gate, so a gate that synthesis           floorplan stage merges each inferred gate that the cells from the clock pin to
      infers for them is clocked by ``gated_clk``             a unit gate clocks into one gate on the unit's each register (four to six buffers
      and puts them one cell deeper than every other          own clock, with the two enables ANDed and the  and one gate at most) and ``make
      register: padding the other branches moves the          test enable on ``scan_en``, and joins the      clock-arrivals`` on the release
      SS mean of ``clk`` far out of the 5 ps window,          gates of one clock and enable before the clock 2.0.1 layout against the release
      and not padding them spreads the arrivals by            tree stage copies them by cluster.             1.3 tables (runs 043 and 044).
      over 60 ps.
DR-29 Synthesis times an inferred gate's enable with high     Synthesis times each inferred gate's enable    The placement and clock tree
      the gate's clock at the registers' time, while          with a clock-gating setup margin of 60 ps, the stages' enable path reports and
      in layout each copy leads its registers by its          lead of the placed copies over their registers the routed sign-off's setup by
      own delay, 35 to 60 ps at SS, so an enable              in release 2.0, so that a late enable keeps    class (runs 043 and 044).
      that fed a multiplexer select loses 15 to 40            its multiplexer. The placement and clock tree
      ps.                                                     stages report the enable paths as their own
                                                              class.
DR-30 Halving the hold cells had nothing under it:   medium   The hold aim is set in the release 2.0 record  The hold count by endpoint class
      port register lag saves at most one port delay          from the count by class, each class's          and cause on the release 2.0
      cell an input, and the plan's own steps                 removable share argued (1,800 cells), and not  layout (run 042), the trials of
      (gating that removes multiplexers, a tree with          lowered later. The chains are ordered by clock run 043, and the release 2.0.1
      more skew) add hold need.                               arrival after the tree, the global-route hold  count against the aim in the
                                                              repair gives way to a top-up on the routed     target check (run 044).
                                                              extraction, and the hold cost of removing
                                                              multiplexers enters the minimum gated width.
                                                              Port register lag is not given as a cause.
DR-31 An RVT or smaller clock tree moves the         low      The clock buffers stay SLVT at their release   ``make clock-arrivals`` on the
      arrivals by tens of ps and the FF to SS ratio           2.0 sizes. The gate copies and their clusters  release 2.0.1 layout against the
      with them, so both corners cannot stay within           change where the gating leaves fewer clocked   release 1.3 tables (run 044).
      5 ps of release 1.3, and ``clk`` has no root            sinks.
      delay to trade.
DR-32 The power breakdown counted leakage twice:     low      The logic is given as three classes,           ``make power-record`` on run 038
      11.73 + 5.82 + 4.13 + 1.65 mW is 23.33 mW, not          sequential, clock network and combinational,   (run 042) and on the release 2.0.1
      the 21.67 mW outside the macros, since leakage          that add up to 21.67 mW with leakage inside    layout (run 044).
      lies inside the three classes.                          them, and the record compares those three.
===== ============================================== ======== ============================================== ==================================

Review of the 1.25 GHz grade
----------------------------

The 1.25 GHz grade closes the release 2.0.1 function at an 800 ps core clock
as a second layout in the same footprint. Its review found four faults in the
plan, each fixed in it. The port budgets, the SRAM access, the BIST cycle
count and the crossings at 800 ps were worked through and nothing failed.

===== ============================================== ======== ============================================== ==================================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ==================================
DR-33 The design description gives ``clk`` 0.909     high     The grade has its own design description,      The grade's sign-off bench runs
      ns, and sign-off runs every bench at that               ``designs/nickeline_rc_1250.json``, with       and power check, with the
      period, the workload included, so the power             ``clk`` at 0.795 ns and a target of 0.8 ns     workload's period in the record
      check against the 800 ps constraints fails              (within 1% of the constraints; ratios 5.03     (run 050).
      (13.6% slow). At exactly 0.8 ns the bench's             and 25.16).
      ``reg_clk`` and ``tck`` are whole multiples,
      and every ``reg_clk`` edge falls 0.1 ns after
      a ``clk`` edge, against DR-5's non-integer
      ratio.
DR-34 The target check fixes an 18 ps setup margin   medium   The check takes 2% of the design               The target check on both grades
      and a 1,800-cell hold bound, so a grade layout          description's core period and the hold bound   (runs 050 and 052), and once on a
      at +17 ps, which meets the grade's +16 ps aim,          from the grade's settings (``grades/*.mk``).   grade report with setup below
      fails, as does one with more hold cells for                                                            16 ps, where it fails (run 050).
      reasons each explained.
DR-35 The clock-gating margin of 60 ps covers only   medium   The grade's margin is the whole loss of run    The enable paths in the grade's
      the gate's lead, while run 044's worst enable           044's worst enable between the ideal-clock     placement and clock tree reports
      lost 109.4 ps from the ideal-clock placement            placement and the clock tree stage, 110 ps.    and the routed sign-off by class
      (+207.2 ps) to the clock tree stage (+97.8              Synthesis at 800 ps still gates every one of   (runs 049 and 050).
      ps). At 800 ps an enable gated at +41 ps                the 945 gates of the 1.1 GHz netlist.
      lands near -8 ps after the tree.
DR-36 Both grades read ID 0x4E520200 and IDCODE      low      Each hand-off and record names its grade and   Both hand-offs' ``release.txt``
      0x44E52001 and the hand-off names one layout            layout revision (2.0.1 and 2.0.1-1250), and    and scan descriptions in the
      revision, while the chains, stitched by                 the integration notes tell the chip to         release run (run 052).
      placement, differ between grades, so a pattern          identify the grade it fits and use that
      set built from one grade's scan description             grade's scan description. The revision marks
      fails on the other.                                     stay, because they name the function and the
                                                              bench is locked.
===== ============================================== ======== ============================================== ==================================

Review of release 2.1
---------------------

Release 2.1 makes the PLAN_END count wrap from 65,535 to 1 and raises the
revision marks, as a metal-only change through spare cells on the released
layouts of both grades. It takes the number of the withdrawn change above. Its
review found four faults in the plan, each fixed in it.

===== ============================================== ======== ============================================== ==================================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ==================================
DR-37 The wrap run cannot be a sign-off bench run.   medium   The wrap run is a make target of its own       ``make wrap`` in the release run
      The design description lists the twelve runs            (``make wrap``) on the patched sources with    of both grades (run 062),
      that the sign-off bench allows, so a                    its own watchdog. ``make signoff`` and the     and its failing run on the release
      thirteenth fails the design check. Put inside           release run start it at each grade's bench     2.0.2 sources (run 059).
      an existing run, the wrap's tens of millions            clock after the sign-off command, like the
      of cycles would be simulated again by each              corrector bench. Inside sign-off the changed
      gate-level start on both netlists and by every          bit rests on equivalence.
      drawn mutant, at about 1.2 M cycles a second
      on the RTL and some 20 times slower on a
      netlist.
DR-38 The wrap run's length was taken from the       low      Frames of one 8 x 8 block were planned (about  The wrap run's record and ``make
      port's beat rate. A 1 x 1 CTU frame of 4:2:2            530 cycles a frame). The RTL fits a one-block  wrap-one-block`` (run 059).
      samples is 2,048 beats, which the two lanes             frame on a zero CTU word, since its drain ends
      take in about 4,093 cycles, and the gap and             before the block's result leaves the lanes, so
      clear add about 520, so 65,537 such frames are          the wrap run sends two blocks a frame, the
      about 302 M cycles, not 144 M.                          frame-end block 64 cycles after the first:
                                                              about 580 cycles a frame and 38 M cycles in
                                                              all. The one-block run stays as a listed miss.
                                                              The record gives the measured length and time.
DR-39 The count is no longer modulo 2**16. A host    low      The specification and the interface restate    The wrap run checks a host's plan
      that counts plan ends between two polls as              the count, and the interface gives the host's  count across the wrap as well as
      (new - old) modulo 65,536 reads old 65,535 and          difference, modulo 65,535 once the count is    the register words (run 059).
      new 1 at the 65,536th plan end and counts two           nonzero.
      plans where one ended, once every 65,535
      frames.
DR-40 Used spares stay in the spare class and fail   low      A spare cell whose output drives a net is      The record's cells by class on the
      the spare check. A metal-only change keeps              classed as logic. The spare check takes the    ECO layouts, and the spare check
      every instance name, so the cell class script,          ECO's mapping table of used spares as allowed  on them, seen to fail on a used
      which classes every cell named as a spare by            and fails on any other connected spare.        spare left out of the table (run
      its name, still counts the used gates as                                                               061).
      spares, and the spare check fails on the ECO
      layout at the first spare output that drives a
      net.
===== ============================================== ======== ============================================== ==================================

Release 2.2
-----------

Release 2.2 is a full-layer revision of both grades. It folds the release 2.1
change into the RTL and mends the drain. The fault below was not found by a
review. The one-block wrap run of DR-38 showed it, and two further frames
(cases 1b and 2) showed that the specification's wording of it was too narrow.

===== ============================================== ======== ============================================== ==================================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ==================================
DR-41 The drain ends once the accumulator is empty.  high     The accumulator is idle only once it has taken ``+test=drain`` and the same cases
      A frame of one 8 x 8 block with every sample            the current frame's frame-end result, inside   in the ``geometry`` run, both seen
      0 (GEOMETRY 1 x 1, FIT_FLOOR n_min 7, SLOPE             the geometry or not, and written the run that  to fail on the RTL of release 2.1;
      0) plans PLAN_TOTAL 1 instead of 32. Two                it closes, so the drain waits for every block  ``make wrap-one-block`` (runs 064
      blocks of CTU (0, 0) plan 1 instead of 64               of the frame.                                  and 065).
      when the frame-end block follows within 32
      cycles. Three blocks outside a 4 x 1 geometry
      and, 300 cycles later, the frame-end block at
      CTU (0, 0) plan 4 instead of 66. Each time the
      frame's blocks inside the geometry were still
      in the input stage or the lanes with no run
      open, and the fit read zero words.
===== ============================================== ======== ============================================== ==================================

Release 2.3
-----------

Release 2.3 is a full-layer revision of both grades that mends the restart.
The fault below was not found by a review. It was shown at the ports with a
frame of one block sent back to back after an unfinished frame.

===== ============================================== ======== ============================================== ==================================
id    failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ==================================
DR-42 A frame of one block that cuts off a first     high     A frame-end block taken during the restart or  ``+test=drain`` and the same cases
      pass is never planned. GEOMETRY 4 x 4, a block          the clear sends the sequencer from the clear   in the ``geometry`` run, with two
      with mark 0x8001 and then one with mark                 to the drain with the stream closed, and its   lanes and with one (``make
      0xD043, all eight beats at consecutive edges:           gap counts from that frame end. The            drain``), seen to fail on the RTL
      the second frame ends during the restart, the           accumulator closes no run during the restart   of release 2.2 (run 070).
      sequencer forgets it at the end of the clear,           and the clear, so the clear cannot zero the
      ``smp_ready`` rises 513 edges after its frame           frame's words.
      end and ``qp_plan_ready`` never rises for it.
      Sending the sequencer to the drain alone plans
      it on zero words (PLAN_TOTAL 16 for 140),
      since the accumulator writes the block's words
      during the restart and the clear zeroes them.
===== ============================================== ======== ============================================== ==================================
