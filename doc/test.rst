Nickeline-RC test
=================

Nickeline-RC is tested by full scan and by a memory BIST. The BIST runs
March C- on all eleven SRAM macros at the core clock and is started and read
through a test access port on ``tck`` that follows IEEE Std 1149.1, *Standard
Test Access Port and Boundary-Scan Architecture*. The TAP has no TRST pin and
its flip-flops have no reset pin. The block has no boundary register, so
EXTEST and SAMPLE/PRELOAD are not implemented.

Test access port
----------------

The instruction register is 4 bits wide and captures 0101. Test-Logic-Reset
selects IDCODE. Every register shifts least significant bit first, from TDI
towards TDO.

====== ============= ======================== ======
code   instruction   data register            length
====== ============= ======================== ======
0001   IDCODE        device identification    32
0010   BIST_CONTROL  BIST control             1
0011   BIST_STATUS   BIST status              29
1111   BYPASS        bypass                   1
others BYPASS        bypass                   1
====== ============= ======================== ======

The instruction and BIST_CONTROL take their new value on the rising TCK edge
that leaves Update-IR or Update-DR, half a cycle after the falling edge that
the standard names. No scan sequence can observe the difference, because
the next Capture-DR is at least two edges later.

IDCODE
~~~~~~

======= ============ =============================== =========
bits    field        parameter of ``nickeline_rc``   default
======= ============ =============================== =========
31:28   version      ``IDCODE_VERSION``              0x6
27:12   part number  ``IDCODE_PART``                 0x4E52
11:1    manufacturer ``IDCODE_MANUFACTURER``         0x000
0       1            (fixed)                         1
======= ============ =============================== =========

The default IDCODE is 0x74E52001. The version field follows the release, and
the ID register of the register port changes with it:

============= ======= ========== ==========
release       version IDCODE     ID
============= ======= ========== ==========
2.3           0x7     0x74E52001 0x4E520203
2.2           0x6     0x64E52001 0x4E520202
2.1           0x5     0x54E52001 0x4E520201
2.0 to 2.0.2  0x4     0x44E52001 0x4E520200
1.3           0x3     0x34E52001 0x4E520103
1.2           0x2     0x24E52001 0x4E520102
1.1           0x1     0x14E52001 0x4E520100
============= ======= ========== ==========

The three fields are top-level parameters and are set at chip integration.

Both speed grades read the same marks, because the marks name the function and
the grades share it. Releases 2.0.1 and 2.0.2 keep the marks of release 2.0.
Release 2.1 raises the version and the ID's minor revision by one, each by
moving the output net of one revision cell to its neighbouring tie cell.
Release 2.2 raises both by one again through the values that the RTL gives the
revision cells. The TAP cannot tell the grades apart. A chip places one grade,
and its test program takes that grade's scan description from the hand-off,
whose ``release.txt`` names the layout revision and the speed grade.

The version field is captured from four revision cells
(``u_tap.revision[0..3].u_bit``), whose values ``IDCODE_VERSION`` sets, so a
revision made in the metal layers alone can change it either way, bit by bit
(*Nickeline-RC microarchitecture*, section Revision cells). A revision that the
test program must tell apart changes the version. The part number, the
manufacturer field and bit 0 are constants in the logic and change only with a
full mask set.

The manufacturer field holds the JEDEC continuation count in bits 11:8 and the
identity code without its parity bit in bits 7:1, as given by JEDEC JEP106,
*Standard Manufacturer's Identification Code*. IEEE 1149.1 excludes only the
value with a count of 0 and an identity of 1111111 (0x07F), so the default
0x000 is well formed, but it names no manufacturer and must be replaced by the
chip's own code.

BYPASS
~~~~~~

BYPASS is one bit that captures 0. The codes 0000 and 0100 to 1111 all
select it.

BIST control
~~~~~~~~~~~~

BIST_CONTROL is one bit, ``start``. Capture-DR loads its present value, so
a scan reads it back, and Update-DR writes the bit shifted in. The bit is a
level that crosses into the core through a synchronizer, and the core starts
a run when it sees the level change from 0 to 1. Test-Logic-Reset clears it.

BIST status
~~~~~~~~~~~

BIST_STATUS is captured at Capture-DR and ignores Update-DR.

====== ============ ===================================================
bits   field        meaning
====== ============ ===================================================
0      done         the last run has finished
1      running      a run is in progress
9:2    fail[7:0]    bit 2 + n is set when ``u_ctu_ram_n`` read wrongly
11:10  fail[9:8]    bit 10 + n is set when ``u_region_ram_n`` read wrongly
12     fail[10]     set when ``u_plan_ram`` read wrongly
28:13  cycles       core cycles of the last run
====== ============ ===================================================

Done and running pass two-flop synchronizers into ``tck``, so they follow
the core within three TCK cycles. The fail flags and the cycle count do not
change while done is high, and they are captured only then; while done is
low they read as zero.

Memory BIST
-----------

The BIST runs March C- with solid data backgrounds, an all-zero word for 0
and an all-one word for 1:

    ⇑(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇑(r0)

Two sequencers run at the same time, one for the ten 256-word macros (eight
CTU banks and two region banks) and one for the 2,048-word plan map. Each
issues one operation a cycle. A read is compared three cycles later, behind
the wrapper's output register, and a mismatch in any bit sets the sticky
fail flag of its macro. The 256-word macros finish after 2,560 operations and
stay idle until the plan map has finished its 20,480.

While a run is in progress the BIST owns every macro, functional accesses at
the wrapper inputs are ignored, and STATUS bit 7 of the register port reads 1.
At the end every word of every macro holds zero. The BIST is therefore run
with the functional ports idle, and ``rst_n`` is applied before functional
use.

=================================================== ==============
interval                                            core cycles
=================================================== ==============
start of the run to done (the count in BIST_STATUS) 20,484
Update-DR of BIST_CONTROL to done                   20,488
=================================================== ==============

The run is 20,480 operations, three cycles of read latency and one cycle to
set done. It starts at the fourth core edge after the TCK edge of Update-DR,
behind two synchronizer stages and the register that detects the change. The
requirement is 25,000 cycles, which holds in both speed grades:

========= ========= ================ ==============================
grade     ``clk``   run of 20,484    cycles of a 50 MHz TCK
                    cycles
========= ========= ================ ==============================
1.1 GHz   909 ps    18.6 us          about 930
1.25 GHz  800 ps    16.4 us          about 820
========= ========= ================ ==============================

Test sequence
~~~~~~~~~~~~~

1. Run ``clk`` at the grade's core clock (1.1 GHz or 1.25 GHz) with
   ``scan_mode`` and ``scan_en`` low, keep the functional ports idle, and
   apply ``rst_n``.
2. Clock TCK with TMS high for five cycles, then with TMS low, to reach
   Run-Test/Idle.
3. Optionally, scan 32 bits of DR. TDO returns the IDCODE.
4. Scan IR with 0010 (BIST_CONTROL). TDO returns 1, 0, 1, 0.
5. Scan one bit of DR with TDI high. The run starts at Update-DR. If the bit
   was left at 1 by an earlier run, scan a 0 first.
6. Scan IR with 0011 (BIST_STATUS).
7. Stay in Run-Test/Idle for at least 1,000 TCK cycles, then scan 29 bits of
   DR. Repeat the scan until bit 0 (done) is 1. During the run it reads
   0x00000002 (running).
8. A good part reads 0x0A008001: done, not running, no fail flag and a count
   of 20,484 (0x5004). Any fail flag names its macro.
9. Apply ``rst_n`` before functional use.

SVF file
~~~~~~~~

Steps 2 to 8 are given to the tester as ``tests/cases/bist/bist.svf``. The
file is generated by ``scripts/bist_svf.py`` from the register map above. It
resets the TAP by TMS, checks the default IDCODE (0x74E52001 in release 2.3,
all 32 bits compared) and the IR capture value at each SIR, starts the run
through BIST_CONTROL, reads 0x00000002 (running) 20 TCK cycles later, waits
1,140 TCK cycles in Run-Test/Idle and then expects 0x0A008001 with every one of
the 29 status bits compared. SVF has no loop, so the wait is a bound rather
than a poll. It covers a run of the full 25,000-cycle requirement at 1.1 GHz
seen through the three TCK cycles of the status synchronizers, with TCK at
50 MHz. At 1.25 GHz a run of 25,000 cycles lasts 1,000 TCK cycles, inside
the wait, so one file serves both speed grades.

The file in the repository, which ``make svf`` regenerates, is that of
release 2.3, and ``make handoff`` copies it into each grade's hand-off as
``nickeline_rc_bist.svf``. A file fails at the first data scan on a part of a
release whose IDCODE version differs, so every such release needs a file of
its own. The files of earlier releases are built from their tags.

While the file is applied the tester must hold these inputs:

============================ ==================================================
input                        state
============================ ==================================================
``clk``                      running at the grade's core clock, 1.1 GHz or
                             1.25 GHz (the wait is counted in TCK cycles
                             for 1.1 GHz, so a slower ``clk`` needs a longer
                             wait)
``tck``                      50 MHz or slower
``rst_n``                    high, after a reset as in step 1, because it
                             stops a run and clears the BIST enable
``scan_mode``                0, because it disables every macro
``scan_en``                  0, because it selects the scan inputs of the
                             flip-flops and enables every clock gate
functional inputs            idle (``smp_valid``, ``qp_req_valid``,
                             ``bits_valid``, ``reg_req`` low)
============================ ==================================================

The testbench replays the file in its ``svf`` run, as the verification notes
describe, at the ``clk`` of each grade's design description (909 ps, and
795 ps for the 1.25 GHz grade).

TDO timing
----------

TDO and ``tdo_en`` are driven by flip-flops on the falling TCK edge.
``tdo_en`` rises at the falling edge in Shift-IR or Shift-DR and falls at the
falling edge after the controller leaves it. TDO carries the least
significant bit of the selected register from the first falling edge in the
shift state, and each later falling edge presents the next bit. The tester
drives TMS and TDI for the rising edge and strobes TDO at the rising edge,
so TDO has half a TCK period to reach the pin. While ``tdo_en`` is low, TDO
carries no data and can change at any falling edge.

TMS reset
---------

TMS high at five consecutive rising TCK edges puts the controller into
Test-Logic-Reset, selects IDCODE and clears BIST_CONTROL. The state walk
alone does this from any known state. A walk to Test-Logic-Reset that starts
in a DR state passes Update-DR, which writes BIST_CONTROL when it is
selected and can start a run. A detector of the four previous TMS samples
and the present one forces the same result at the fifth edge, so that a
four-state simulation in which every TAP flip-flop starts unknown has a
known state, instruction and BIST control after the fifth edge, and a known
``tdo_en`` after the next falling edge. A test program starts with this
reset, because the TAP powers up in an arbitrary state.

Resets and the BIST
-------------------

The BIST enable (``bist_active``) is a core flip-flop, and ``rst_n`` clears
it whatever the TAP holds. The start level from the TAP is followed by a
history flip-flop that keeps tracking it while the core is in reset, so only
a change from 0 to 1 after the core has left reset starts a run. A control
bit left at 1, or one that rises during the reset, starts nothing.

============= ==================================== ===========================================
reset         TAP                                  BIST
============= ==================================== ===========================================
``rst_n``     unchanged                            a run in progress stops at the fourth core
                                                   edge after the pin edge, the macros return
                                                   to functional use and BIST_STATUS reads 0
TMS high      Test-Logic-Reset, IDCODE,            a run in progress continues. The cleared
              BIST_CONTROL cleared                 control starts none, but the walk can pass
                                                   Update-DR and start one (see TMS reset)
``reg_rst_n`` unchanged                            unchanged
============= ==================================== ===========================================

To run the BIST again after ``rst_n``, the test program scans a 0 and then a
1 into BIST_CONTROL, or resets the TAP and scans a 1.

Test modes
----------

The block has four modes, set by two pins and by the TAP. The test clocks
are ``clk`` at the grade's core clock (1.1 GHz or 1.25 GHz) for BIST, TCK at
50 MHz for the TAP in every mode, and one 100 MHz tester clock on ``clk``,
``reg_clk`` and ``tck`` for scan shift and capture, the same in both grades.

=========== ============= ============= =================================== ====================================
mode        ``scan_mode`` ``scan_en``   ``tdo_en``                          clocks
=========== ============= ============= =================================== ====================================
functional  0             0             high only in Shift-IR and Shift-DR  ``clk`` 1.1 or 1.25 GHz,
                                                                            ``reg_clk`` 250 MHz, ``tck``
                                                                            50 MHz
BIST        0             0             as in functional                    as in functional; the run is
                                                                            started and read through the TAP
scan shift  1             1             a scan cell (chain 0), not driven   ``clk``, ``reg_clk``, ``tck``
                                        by the TAP                          together at 100 MHz
capture     1             0             a scan cell, loaded from the TAP    as in scan shift, one or more
                                        state                               pulses
=========== ============= ============= =================================== ====================================

In shift and capture ``tdo_en`` and ``tdo`` are cells of chain 0, so the chip
must not let ``tdo_en`` drive a shared TDO line while ``scan_mode`` is high.

Scan
----

Every flip-flop of the block is a scan flip-flop, 11,713 in all in release
2.3 (11,712 in release 2.2 and 11,710 in releases 2.0 to 2.1). They are the
flip-flops of the logic, 11,668 in release 2.3 (11,667 in release 2.2, 11,665
in releases 1.2 to 2.1 and 11,612 in release 1.1), and the flip-flop of each of the 45 spare cell groups (*Floorplan and
clocking*, section Spare cells). They are stitched into 24 chains after global
placement. The rising-edge flip-flops are SDFH cells and the two falling-edge
TAP outputs (``tdo`` and ``tdo_en``) are SDFL cells. These cells have a QN
output only, so every flip-flop inverts the bit that it passes on. The chains
hold 488 flip-flops each in release 2.3 but chain 0, which holds 489 (488
each in release 2.2, 487 or 488 in releases 2.0 to 2.1, 486 or 487 in releases 1.2 and 1.3, 483 or 484 in release 1.1), as the
specification asks (within one flip-flop of equal length).

A spare flip-flop has its D input tied low and drives only the next scan
input, so it captures 0 and otherwise shifts like any other flip-flop.

============================== ===== ========== ==================================
port                           width shift      use
============================== ===== ========== ==================================
``scan_mode``                  1     1          held at 1 through the whole scan
                                                test, so that no SRAM macro is
                                                enabled
``scan_en``                    1     1          selects SI at every flip-flop and
                                                enables every clock gate; 0 in
                                                capture
``scan_in[23:0]``              24    pattern    head of chain n
``scan_out[23:0]``             24    response   tail of chain n, through a buffer
``clk``, ``reg_clk``, ``tck``  3     10 ns      one tester clock, the three pins
                                                driven together
============================== ===== ========== ==================================

Scan description
~~~~~~~~~~~~~~~~

``make scan-description`` traces every chain on the final database from its
``scan_in`` port to its ``scan_out`` port and writes two files into the
grade's hand-off folder (``build/handoff/``, or ``build_1250/handoff/`` for
the 1.25 GHz grade). ``nickeline_rc_scan.def`` holds the chains as the
SCANCHAINS section of a DEF (start and stop pin, and an ordered list of every
cell with its scan input and output pin). ``nickeline_rc_scan_cells.csv``
gives for every cell, in chain order, its kind (flip-flop or lockup latch),
clock, active edge, whether it inverts and the parity from ``scan_in``. The
same target holds both files to the clock tree stage's listing of the chains
and fails on any difference.

The chains are stitched and ordered on each grade's own placement, so they
differ between the grades, and the chip's pattern tool must take the scan
description of the grade that the chip holds. The two files name the design
and not the grade, which the ``release.txt`` beside them names.

Shift clocking
~~~~~~~~~~~~~~

In shift and capture the tester drives ``clk``, ``reg_clk`` and ``tck`` as one
100 MHz clock, rising together. The shift constraints time ``scan_in`` and
``scan_en`` as applied from 0 to 4 ns after the rising edge and ``scan_out`` as
strobed from 6 ns until the next rising edge (40% of the period on both
sides). ``scan_in[0]`` must therefore arrive before the falling edge, because
the head of chain 0 takes its bit there.

The resets are timed the same way against their clock pins. The sample,
encoder and register ports count from the block's mean clock arrival in shift
and capture, as in the functional mode, because the chip drives and samples
them with its own registers on the test clock. A test program that drives
them straight from tester pins in capture must hold each input until the
latest SS register arrival of its group plus 8 ps after the clock edge at the
pin. *Chip integration*, section Functional ports in the scan modes, gives the
derivation and the figures of each grade's layout, which ``make
tester-hold`` measures.

Chains
~~~~~~

The chains follow placement, as the section *Scan chains* of *Floorplan and
clocking* describes. Chain 0 opens with the ``tck`` flip-flops, headed by one
of the two SDFL flip-flops, continues with the ``reg_clk`` flip-flops and ends
with ``clk`` flip-flops. In release 2.3 these three parts hold 56, 86 and 347
flip-flops in the 1.1 GHz grade and 56, 87 and 346 in the 1.25 GHz grade. In
release 2.2 they held 56, 87 and 345 and 56, 86 and 346, and in the 1.1 GHz
grade of releases 2.0.1 and 2.1 56, 86 and 346. The ``tck`` part holds the
spare flip-flop of the TAP's group, and the ``reg_clk`` part those of the
register front end's group and of the grid group ``grid_02``, since most
flip-flops around that grid point are on ``reg_clk``. Chains 1 to 23 hold
``clk`` flip-flops only, the spare flip-flops of the other grid groups among
them. The ``clk`` flip-flops of every chain come from one column of the core,
and the columns are taken in the order of the chains' pins along the south
edge. No chain ends on the first stage of a synchronizer. From release 2.0.1
the clock tree stage orders each chain again by clock arrival within windows
of 32 neighbouring flip-flops, with its members, ends and lockup latches
unchanged, and its listing of the chains is the one that the scan description
and the shift simulation follow. The place at which that order puts ``tdo``
sets the latency of chain 0 (see Latency and parity).

Chain 0 is the only one that changes clock, and a lockup latch stands at each
change. The latch is transparent while its clock is low, so it holds the bit
of the flip-flop before it through the high phase. It adds half a cycle to the
path and never a whole one, and it does not invert.

=================== ======================= ============================ =========
latch               after flip-flop         clocks                       cell
=================== ======================= ============================ =========
``scan_lockup_0_0`` the last ``tck`` one    ``tck`` to ``reg_clk``       DLLx1
``scan_lockup_0_1`` the last ``reg_clk``    ``reg_clk`` to ``clk``       DLLx1
                    one
=================== ======================= ============================ =========

Each latch is clocked by the clock of the flip-flop before it and placed
beside that flip-flop. Which flip-flops these are, and where the latches
stand, is given by the clock tree stage's chain listing of each layout. In
the 1.1 GHz grade of releases 2.0.1 and 2.1 they followed the 56th and the
142nd flip-flop, and in releases 1.1 to 1.3 the 55th and the 139th
(``u_tap.data_shift[6]`` and ``u_regs.port_geometry_fits``).

Latency and parity
~~~~~~~~~~~~~~~~~~

A bit applied at ``scan_in[n]`` appears at ``scan_out[n]`` a number of shift
cycles later that equals the chain length, except on chain 0. An SDFL
flip-flop that takes its bit from ``scan_in`` or from a rising-edge
flip-flop takes it at the falling edge of the same cycle, so the rest of the
chain receives the bit one cycle early. Two SDFL flip-flops in a row save
only one cycle, because the second takes the bit a whole cycle after the
first.

In release 2.3 ``tdo_en`` heads chain 0 and ``tdo`` is its 33rd flip-flop
(position 32, counted from 0 as in ``nickeline_rc_scan_cells.csv``) in both
grades, so chain 0 of 489 flip-flops returns a bit two cycles earlier than
its length, after 487 shift cycles. A complete load or unload of all chains
takes 488 shift cycles, and the pattern tool pads chain 0 by one leading bit.
In release 2.2 the two SDFL flip-flops stood at the same places in a chain 0
of 488, which returned a bit after 486 cycles. In both grades of releases 2.0.1 and 2.1 ``tdo_en`` heads
chain 0 and ``tdo`` is its 33rd flip-flop (position 32), so chain 0 returns a
bit two cycles earlier than its length, after 486 shift cycles. A complete
load or unload of all chains takes 488 shift cycles there, and the pattern
tool pads chain 0 by two leading bits and chains 22 and 23 by one. In release
2.0 the two SDFL flip-flops stood together at the head, chain 0 had a latency
of 487, and the pattern tool padded the three chains with a latency of 487 by
one bit. In releases 1.2 and 1.3 every chain had a latency of 486 cycles and
no chain was padded. In release 1.1 a load took 484 cycles.

Every SDFH and SDFL stage inverts. The lockup latches, the output buffers and
the buffers and inverter pairs that the repair put on chain nets do not change
the parity. After a load, the QN of the k-th flip-flop of a chain, which is
also what the logic reads, holds the bit applied at its ``scan_in`` inverted k
times. A chain of odd length returns the complement of what it was given.

============== ========== =========== ======= =============== ==========================
release        chain      flip-flops  lockup  latency         ``scan_out`` against
                                      latches (shift cycles)  ``scan_in``
============== ========== =========== ======= =============== ==========================
2.3, 1.1 GHz   0          489         2       487             inverted
2.3, 1.1 GHz   1 to 23    488         0       488             true
2.3, 1.25 GHz  0          489         2       487             inverted
2.3, 1.25 GHz  1 to 23    488         0       488             true
2.2, 1.1 GHz   0          488         2       486             true
2.2, 1.1 GHz   1 to 23    488         0       488             true
2.2, 1.25 GHz  0          488         2       486             true
2.2, 1.25 GHz  1 to 23    488         0       488             true
2.0.1, 2.1     0          488         2       486             true
2.0.1, 2.1     1 to 21    488         0       488             true
2.0.1, 2.1     22, 23     487         0       487             inverted
2.0            0          488         2       487             true
2.0            1 to 21    488         0       488             true
2.0            22, 23     487         0       487             inverted
1.2, 1.3       0          487         2       486             inverted
1.2, 1.3       1 to 23    486         0       486             true
1.1            0          484         2       483             true
1.1            1 to 19    484         0       484             true
1.1            20 to 23   483         0       483             inverted
============== ========== =========== ======= =============== ==========================

The chains of releases 2.2 and 2.3 come from each release's new placements of
both grades. Release 2.1 changed the metal layers alone and kept the chains of release 2.0.1. The
rows of releases 2.0.1 and 2.1 are those of the 1.1 GHz grade. The 1.25 GHz
grade has other flip-flops in most chains but the same lengths, latencies and
parities (scan description of the grade's hand-off and shift simulation, run
050).

The stitching spreads the flip-flops over the 24 chains as evenly as it can,
the first chains one longer where the count does not divide, which gives the
lengths above (11,713 flip-flops and chain 0 one longer in release 2.3,
11,710 flip-flops and the first 22 chains one longer in releases 2.0 to
2.1), and the parities follow from them. The release 2.3 figures come from
the chain report and the shift simulation of each grade's layout (run 071),
and the release 2.2 figures from the scan description and the shift
simulation of run 065. The release 2.0.1 figures come from the
scan description of the release run (run 046) and the shift simulation on
its final layout, whose DEF is that of run 044. The release 2.0 figures come
from the chain report of the placement stage and the shift simulation on the
final layout of run 038. The release 1.2 and 1.3 figures come from the chain
report of the release 1.2 ECO's recut and the shift simulation on the layouts
of runs 029 and 034, and those of release 1.1 from the placement stage's
chain report and the shift simulation on the final layout of run 024.

Shift simulation
~~~~~~~~~~~~~~~~

``make scan-shift`` runs ``tb/scan/scan_shift_tb.sv`` on the final netlist in
the simulator, with the PDK's cell models and the SRAM models of ``tb/sram``,
in four states and with timing checks off. ``make signoff`` runs it on each
grade's final netlist among the own checks that follow the sign-off command.
The testbench holds
``scan_mode`` and ``scan_en`` at 1 and every functional input at 0, drives the
three clock pins from one 10 ns clock, applies ``scan_in`` 2 ns after the
rising edge and strobes ``scan_out`` at 9 ns. It takes each chain's expected
latency and parity from the chain report, by walking each chain edge by edge
with the latches as above.

The run first flushes all 24 chains with 0 and then with 1, each for the
longest latency and 16 cycles. The first change at a chain's output
after the run of 1 starts gives its measured latency, and the level left by
the run of 0 gives its parity. It then shifts 1,511 cycles of pseudo-random
bits through all chains at once. From the end of each chain's unknown start,
every strobe must equal the bit applied one latency earlier, inverted on a
chain of odd length. The run ends with ``SCAN SHIFT PASS`` and exit 0, or
with ``SCAN SHIFT FAIL`` and exit 1. A missing netlist or chain report fails
too. Its result on the release 2.0 layout is recorded in run 038, and the
other runs gave these:

=========================================== ================================================
run                                         result
=========================================== ================================================
``make signoff``, release 2.3, 1.1 GHz      PASS: 24 chains at the release 2.3 latency
                                            and parity above, no wrong bit in 2,520 shift
                                            cycles (run 071)
``make signoff``, release 2.3, 1.25 GHz     PASS, the same (run 071)
``make signoff``, release 2.2, 1.1 GHz      PASS: 24 chains at the release 2.2 latency
                                            and parity above, no wrong bit in 2,520 shift
                                            cycles (run 065)
``make signoff``, release 2.2, 1.25 GHz     PASS, the same (run 065)
``make signoff``, run 046, seed 1           PASS: 24 chains at the release 2.0.1 latency
                                            and parity above, no wrong bit in 2,520 shift
                                            cycles
the 1.25 GHz grade's sign-off               PASS: 24 chains at the release 2.0.1 latency
                                            and parity above, no wrong bit in 2,520 shift
                                            cycles (run 050, seed 1)
``make signoff``, run 024, seed 1           PASS: 24 chains at the release 1.1 latency and
                                            parity above, no wrong bit in 2,508 shift
                                            cycles
``make signoff``, run 020, seed 1           PASS: the same chains, no wrong bit in 2,508
                                            shift cycles
``make signoff``, run 014, seed 1           PASS: 24 chains of 486 or 487, no wrong bit in
                                            2,517 shift cycles
``make scan-shift``, run 009, seed 1        PASS: 24 chains of 484 or 485, no wrong bit in
                                            2,511 shift cycles, 1 s
the same with ``+seed=7``                   PASS
the run 009 netlist with the SI of          FAIL (exit 1): chain 7 measured at 484 cycles
``u_alloc.product_low[5]``, the second      and true, 1,503 wrong bits; every other chain
flip-flop of chain 7, moved to the net      passes
that ``scan_in[7]`` drives
=========================================== ================================================

The simulation has no delays, so shift setup and hold are left to the static
timing of the shift mode at sign-off. It observes only the ends of the chains.
A count of inverters on the same netlist, made once outside the project's
scripts, found an even number on every link between two flip-flops and
between each tail and its ``scan_out``, which bears out the parity at each
flip-flop given above. The capture cycle is not simulated.
