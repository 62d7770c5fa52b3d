Nickeline-RC constraints
========================

The block is timed in four modes, each in its own file under
``constraints/``. Times are in ps and capacitances in fF, the units of the
ASAP7 libraries. The mode files set the three periods and the case analysis,
and source the common files: ``periods.sdc`` (the core period),
``clocks.sdc`` (clocks, uncertainty, derates, drivers and loads),
``mission.sdc`` (port budgets and crossings of the functional and BIST modes)
and ``tester.sdc`` (port timing of the scan modes). Every file is read from
the project root, by synthesis, by the layout tool and by sign-off alike.
The block comes in two speed grades, 1.1 GHz and 1.25 GHz, which are timed
by the same files and differ in the core period (see Speed grades).

Modes
-----

========= ============ ====== ======= ====== ============= ==========
mode      file         clk    reg_clk tck    ``scan_mode`` ``scan_en``
========= ============ ====== ======= ====== ============= ==========
func      func.sdc     909    4,000   20,000 0             0
shift     shift.sdc    10,000 10,000  10,000 1             1
capture   capture.sdc  10,000 10,000  10,000 1             0
bist      bist.sdc     909    4,000   20,000 0             0
========= ============ ====== ======= ====== ============= ==========

The core period of the functional and BIST modes is 909 ps in the 1.1 GHz
grade and 800 ps in the 1.25 GHz grade. It is set in ``periods.sdc`` alone,
which the two mode files read. Setup uncertainty is 3% of each period,
rounded up to 0.1 ps (27.3 ps on ``clk`` at 909 ps, 24.0 ps at 800 ps), and
hold uncertainty is 8 ps. Cells and nets are derated by 5% early and late,
and the SRAM macros by 10%, since their Liberty has a typical view only.
Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_R``, and
every output drives 5 fF.

The functional mode times every path of the core, the BIST side of the
collars included, because BIST runs at the core clock. The BIST mode differs
by one case: the BIST enable register (``u_bist.bist_active``), which drives
the select of every collar and holds 1 from the start of a run to its end, is
held at 1. Only the BIST side of each collar then reaches the macros. No port
selects BIST, so the register's output pin carries the case.

In the scan modes the tester drives all three clocks at 100 MHz from one
timing set, so they are timed together and no crossing exception applies.
Chains that change clock pass a lockup latch and are timed like any other
path. Paths between the clock domains in these modes need hold padding where
the core tree is later than the register port and TAP trees. The padding lies
on crossing paths, which the functional mode bounds only by their maximum
delay, so it costs no functional timing.

The clock gates that synthesis infers from release 2.0.1 are timed like the
RTL's own gates: their enables get a clock-gating setup check against the
propagated clock at the gate. Synthesis, which takes the clocks as ideal,
adds a clock-gating setup margin (``set_clock_gating_check`` in its script,
not in the mode files), so that an enable which would be late after the tree
keeps its multiplexer (*Design review*, DR-29). The margin is 60 ps in the
1.1 GHz grade, the lead of a placed gate copy over its registers in release
2.0. In the 1.25 GHz grade it is 110 ps, the whole loss of the worst enable
of run 044 between placement with ideal clocks and the clock tree stage
(+207.2 to +97.8 ps). Every gate's test enable is ``scan_en``, so ``scan_en``
at 1 opens all gates in shift mode, and in capture every gate works on its
functional enable.

Port budgets
------------

Sample, encoder and register budgets count from the mean clock arrival at the
registers, in every mode. In the chip these ports are driven and sampled by
registers of the frame store, the encoder core and the register bus, whose
clocks are balanced to the block's mean arrival in the scan modes as well. TAP
and scan budgets count from the clock pin, since the tester drives and strobes
them. The resets count from the clock pin in the scan modes, because the
chip's reset sources are not balanced to the block's trees. Minimum delays are
0.

============================== ============ ========= =========================
ports                          modes        clock     input and output delay
============================== ============ ========= =========================
``smp_*``                      func, bist   clk       450, at the mean arrival
``qp_*``, ``bits_*``           func, bist   clk       330, at the mean arrival
``reg_*``                      func, bist   reg_clk   1,800, at the mean arrival
``tms``, ``tdi``, ``tdo``,     func, bist   tck       8,000 (40%), at the pin
``tdo_en``
``scan_*``                     func, bist   clk       40% of the period (363.6
                                                      at 909, 320 at 800), at
                                                      the pin
``smp_*``, ``qp_*``,           shift,       its clock 4,000 (40%), at the mean
``bits_*``, ``reg_*``          capture                arrival
``rst_n``, ``reg_rst_n``       shift,       its clock 4,000 (40%), at the pin
                               capture
``tms``, ``tdi``, ``tdo``,     shift,       tck       4,000 (40%), at the pin
``tdo_en``, ``scan_*``         capture      (scan:
                                            clk)
============================== ============ ========= =========================

``tdo`` is launched on the falling edge of ``tck`` and strobed on the rising
edge, so it has half a period less its output delay.

The budgets of the sample, encoder and register ports are times on the
chip's wires, so they are the same in both grades, and the shorter period of
the 1.25 GHz grade comes out of the block's own part of each path. That part
runs from the mean arrival through an input pin to the first register, or
from the launching register to an output pin, and is the period less the
budget and the setup uncertainty:

==================== ======== ======================= =======================
ports                budget   block's part at 909 ps  block's part at 800 ps
==================== ======== ======================= =======================
``smp_*``            450      431.7                   326.0
``qp_*``, ``bits_*`` 330      551.7                   446.0
``reg_*``            1,800    2,080 (4,000 period,    2,080 (4,000 period,
                              120 uncertainty)        120 uncertainty)
==================== ======== ======================= =======================

Exceptions
----------

Path exceptions apply in the functional and BIST modes only. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of one core period (909 ps,
or 800 ps in the 1.25 GHz grade), and its hold check is removed by
``set_false_path -hold``. No clock groups are used.

================================= ============================================
crossing                          reason
================================= ============================================
``reg_clk`` to ``clk``            register request through a synchronizer,
                                  with the held write enable, address and data
``clk`` to ``reg_clk``            acknowledge through a synchronizer, with the
                                  held read data
``tck`` to ``clk``                BIST start level through a synchronizer
``clk`` to ``tck``                BIST running and done through synchronizers,
                                  with the fail flags and the cycle count, which
                                  stand still while done is high
``rst_n``, ``reg_rst_n``          asynchronous resets into their synchronizers
================================= ============================================

The reset pins also get an input delay of 0 on their own clock, so that the
timer starts paths at them. The bound above is what holds them. In the scan
modes no exception applies to them, so they keep a setup and a hold check
against their clock pin.

Speed grades
------------

The mode files of ``constraints/`` time the 1.1 GHz grade, whose period
``periods.sdc`` takes when no grade is set. Each file of
``constraints/1250/`` sets the grade to 1250 and sources the mode file of
the same name in ``constraints/``, so the grades share every budget, case
and exception, and differ only where the core period enters. ``make`` takes
the grade from ``GRADE`` (1100 by default), and ``grades/1100.mk`` and
``grades/1250.mk`` name each grade's mode files, design description and build
folder.

================================ ===================== ====================================
item                             1.1 GHz grade         1.25 GHz grade
================================ ===================== ====================================
mode files                       ``constraints/*.sdc`` ``constraints/1250/*.sdc``
core period, func and bist       909                   800
design description               ``design.json``       ``designs/nickeline_rc_1250.json``
``clk`` in the testbench         909                   795
setup aim of the target check    18.2                  16.0
================================ ===================== ====================================

The testbench and the power workload run ``clk`` at the period of the design
description. In the 1.25 GHz grade that is 795 ps, within 1% of the
constraints, because at 800 ps ``reg_clk`` and ``tck`` would run at exactly
5 and 25 core periods and the synchronizers would see their inputs change at
one phase of ``clk`` alone. At 795 ps the ratios are 5.03 and 25.16. The
description's target period, 800 ps, is the one that the target check takes
its setup aim from (2% of the period).
