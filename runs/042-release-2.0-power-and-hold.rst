042 Release 2.0 power, clock tree and hold repair by class
===========================================================

Release 2.0 (run 038) takes 62.40 mW at the workload, of which 21.67 mW lies
outside the eleven macros, and holds 3,269 hold repair cells. This record
divides the power outside the macros by class, unit and clock tree level, and
the hold repair cells by the hold check that needs them, as the base for
release 2.0.1, which adds clock gating in synthesis and mends hold repair at
its causes. Every figure comes from the final database of run 038 and its
sign-off outputs. No layout was rebuilt and no flow file changed.

Commands
--------

On the release 2.0 build (``build/layout`` and ``build/signoff/nickeline_rc``
of run 038)::

    make power-record RECORD_LABEL=2.0
    make hold-record

``make power-record`` walks the clock trees (``scripts/clock_levels.tcl``) and
joins sign-off's instance table with the final DEF
(``scripts/power_classes.py``). It takes a second layout beside the first with
``RECORD_REFERENCE=LABEL=TSV,DEF`` and ``RECORD_REFERENCE_LEVELS=LABEL=TREE``.
The script exits 2 on a missing file, an unreadable line or a table and DEF of
different layouts, and 1 when the classes miss sign-off's figures.

``make hold-record`` runs ``scripts/hold_classes.tcl`` once a mode and once for
the tables. Each hold session reads the fast libraries, the final database and
sign-off's FF parasitics, and one mode's constraints with
``::clock_tree_built`` set, so that the port budgets count from the
propagated tree's mean arrival. It took about 5 s a mode on 4 threads. The
tables session reads the four sessions' results and the clock tree stage's
database, and fails if a mode is missing.

The enable table comes from ``make enable-activity`` on a trial synthesis
with gating on every enable, described below.

Power by class
--------------

Sign-off groups the power as OpenSTA's power report does. A cell with a clock
on an output is clock network, and these are exactly the 561 cells that drive a
``USE CLOCK`` net of the DEF (buffers, the clock gates and their copies, the
macro clock and root delay cells). Every other flip-flop and latch is
sequential, and all else is combinational, fill, decap and taps included at
0 W. With that rule the three classes equal sign-off's figures to 0.001 mW.

=============== ======= ======== ========= ======= ======= ========
class           cells   internal switching leakage total   sign-off
                        (mW)     (mW)      (mW)    (mW)    (mW)
=============== ======= ======== ========= ======= ======= ========
sequential      11,712  11.105   0.586     0.041   11.731  11.731
clock network   561     2.273    3.482     0.061   5.815   5.815
combinational   127,296 1.612    2.379     0.135   4.125   4.125
all             139,569 14.989   6.447     0.236   21.672  21.672
=============== ======= ======== ========= ======= ======= ========

The macros take the other 40.73 mW (34.00 mW of Liberty power and the
configuration's ``macro_mw``), and 1.42 mW of the 1.65 mW of leakage.
The flip-flops' power is nearly all internal, which is their clock pins. The
units by top-level instance are:

=================== ====== ======= ============
unit                cells  total   of it clock
                           (mW)    gates (mW)
=================== ====== ======= ============
``g_lane[1]``       11,296 5.409   0.875
``g_lane[0]``       11,881 5.335   0.864
SRAM wrappers (11)  4,057  1.826   0
``u_accum``         4,971  1.394   0
``u_input``         1,690  0.910   0
``u_corrector``     2,192  0.597   0
``u_regs``          1,550  0.385   0
``u_seq``           454    0.121   0
``u_fitter``        3,453  0.028   0.010
``u_alloc``         2,403  0.019   0.010
``u_bist``          983    0.008   0.002
``u_reset_sync``    6      0.004   0
``u_tap``           227    0.003   0
clock tree          258    4.054   \-
setup repair        2,973  1.392   0
other top-level     1,833  0.097   0
spare               675    0.046   0
hold cells          2,391  0.030   0
port delay cells    878    0.014   0
=================== ====== ======= ============

Without their macros the eight CTU wrappers take 0.145 mW each, the two
region wrappers 0.28 mW each and ``u_plan_ram`` 0.10 mW. The fitter and the allocator stand still behind their gates in the
workload window. The setup repair buffers take 1.39 mW, 1.20 mW of it
switching. The hold and port delay cells take 0.044 mW, so their count
matters for area and placement room, not for power.

Clock tree by level
-------------------

Level 1 is the cell on the port net, and a register's depth counts every
buffer and gate from the pin.

===== ===== ======================================== =======
level cells masters                                  power
                                                     (mW)
===== ===== ======================================== =======
1     1     BUFx24                                   0.026
2     1     BUFx16f                                  0.025
3     4     BUFx16f                                  0.110
4     45    23 BUFx16f, 11 BUFx12, 11 BUFx8 (macro   0.862
            taps)
5     335   286 ICGx4, 18 BUFx16f, 31 BUFx12 (11 at  2.626
            the macros)
6     150   131 BUFx12, 17 ICGx4, 2 BUFx16f          2.126
===== ===== ======================================== =======

That is the ``clk`` tree, 536 cells and 5.775 mW. The 286 gates of level 5
take 1.744 mW, 1.397 mW of it switching on their nets of up to 24 registers, and the
133 leaf buffers of level 6 take 2.109 mW. The ``reg_clk`` tree has 12 cells
(four root delay cells, a BUFx24 and seven BUFx12) and 0.027 mW, and the
``tck`` tree 13 cells and 0.012 mW.

======= ===== ========= =========== ======
clock   depth registers on a gate   macros
======= ===== ========= =========== ======
clk     5     7,289     6,684       11
clk     6     4,279     80          0
reg_clk 6     87        0           0
tck     5     57        0           0
======= ===== ========= =========== ======

6,764 of the 11,568 ``clk`` registers are behind a gate and 4,804 are not.

Registers by enable
-------------------

Release 2.0 gates only the five unit gates of the RTL (each lane, the fitter,
the allocator and the BIST), and every other register with an enable
recirculates its value through a multiplexer. A trial synthesis of the same
RTL with a gate on every enable of any width (``set_clock_gating -min_bits
1``) names the enables: synthesis writes the gate before each register in its
register record. ``make enable-activity`` ran the workload test on that
netlist in the simulator, in four states from registers at 0, with a clock gate
model that counts the ``clk`` edges at which its enable is on, in the power
window of the sign-off workload (132,728 to 160,590 ns, 30,650 edges). The run
ends in BENCH PASS with the figures of the RTL. An enable behind a unit gate
counts only while the unit gate is open.

================== ========== ======= ======= ==== ==== ==== ===== ==== ======== =========
unit               flip-flops with an enables 2-3  4-7  8-15 16-63 64+  window   behind a
                              enable          bits bits bits bits  bits activity unit gate
================== ========== ======= ======= ==== ==== ==== ===== ==== ======== =========
``g_lane[0]``      2,726      2,347   16      1    1    3    2     9    23.0%    2,726
``g_lane[1]``      2,726      2,347   16      1    1    3    2     9    23.0%    2,726
``u_accum``        1,258      392     8       0    0    3    1     4    8.8%     0
``u_input``        741        547     5       1    0    1    0     3    20.5%    0
``u_fitter``       661        350     12      0    2    3    6     1    0.0%     661
``u_alloc``        581        90      8       1    2    3    2     0    0.0%     581
``u_corrector``    551        228     7       1    1    0    4     1    5.2%     0
``u_regs``         426        215     4       0    0    1    2     1    0.0%     0
SRAM wrappers (11) 1,759      807     11      0    0    0    1     10   2.7%     0
``u_seq``          113        102     6       1    1    1    3     0    0.0%     0
``u_bist``         74         41      5       2    0    2    1     0    0.0%     70
``u_tap``          55         40      3       0    2    0    1     0    10.0%    0
other              15         0       0       0    0    0    0     0    \-       0
all                11,665     7,506   101     8    10   20   25    38   16.8%    6,764
================== ========== ======= ======= ==== ==== ==== ===== ==== ======== =========

No enable has one bit, since synthesis leaves 42 bits of small sets without a
gate. The largest enables are the two lanes' 896-bit block buffer writes, on
at 50% of the window's edges, and eight slice enables of 160 to 174 bits in
each lane at 3.1%. 1,445 enabled bits are active below 1% of the edges, 3,798
from 1 to 10%, 1,990 from 10 to 50% and 273 above. A minimum width of 4 bits
would gate 7,484 bits, 8 bits 7,438 and 16 bits 7,206, at a mean activity of
16.8 to 17.2%.

Minimum width. A register behind a closed gate saves the internal power of its
clock pin, about 0.95 uW at the workload in run 038 (11,382 SDFHx1 take
11.36 mW), and its multiplexer. A gate copy costs its own clock pin of 2.06 fF
on the tree, four times a flip-flop's, and its internal power. At 17% activity
a set of four or more bits pays for its gate, but the sets of 4 to 7 bits hold
only 46 bits in all, at most 0.04 mW, while each multiplexer that goes can
leave a bare register-to-register path that takes a hold cell. The minimum
width is therefore 8 bits, which gates 7,438 bits in 83 enables.

Hold repair cells by class
--------------------------

Every cell is timed in all four modes at FF. For each endpoint behind a cell
its worst hold path through the cell is read, and the slack less the delay of
every repair cell on that path is its slack without repair. The path with
the least slack without repair is the one that needs the cell, and its class
is the first that matches:

====================== ========================================================
class                  rule
====================== ========================================================
ports                  a port delay cell, or the path starts at an input port
macro inputs           the path ends at an SRAM pin
scan shift             the path ends at an SI pin
crossings, scan modes  launch and capture clocks differ
functional             every other path (same clock, register to register)
====================== ========================================================

The SI checks are timed alike in all four modes, since the case value of
``scan_en`` does not switch them off, and a crossing carries a hold check in
shift and capture alone. Stage tells where the cell was placed: in the clock tree
stage's database, a port trim cell (``port_hold_*``), or else the route stage.

====================== ===== ====== ========== ===== ===== ==== ========= =====
class                  cells hold   port delay clock route trim endpoints paths
                             cells  cells      tree
====================== ===== ====== ========== ===== ===== ==== ========= =====
scan shift             634   634    0          262   372   0    595       595
ports                  1,352 474    878        1,175 154   23   314       303
macro inputs           1,200 1,200  0          922   278   0    883       881
crossings, scan modes  28    28     0          4     24    0    22        15
functional             55    55     0          7     48    0    45        45
all                    3,269 2,391  878        2,370 876   23
====================== ===== ====== ========== ===== ===== ==== ========= =====

The clock tree stage reports 1,500 hold cells and 855 port delay cells by its
cell count, and its database holds 1,515 and 855. The skew is the capture
clock arrival less the launch clock arrival of the check, late against early,
and with CRPR it has the reconvergence credit taken off. The figures are the
mean and the range over the paths that need the cells (ps):

====================== ================ ================= ====== ============= ====================
class                  skew             skew with         hold   data without  slack without
                                        CRPR              time   repair        repair
====================== ================ ================= ====== ============= ====================
scan shift             26.8 (11 to 38)  17.5 (4 to 31)    9.1    41.3          6.8 (-7 to 18)
ports: sample          25.9 (22 to 29)  25.9              6.2    13.9          -26.2
ports: encoder         20.2 (19 to 21)  20.2              6.2    14.0          -20.4
ports: register        16.3 (16 to 17)  16.3              2.8    15.4          -11.6
ports: scan inputs     144.2            144.2             5.4    27.6          -130.0
ports: TAP inputs      132.1            132.1             3.2    81.7          -61.6
ports: resets          147.9            147.9             7.0    20.0          -142.9
macro inputs           6.3 (-5 to 27)   -3.6 (-13 to 17)  50.0   52.3          -2.0 (-24 to 24)
crossings              37.1 (8 to 44)   37.1              5.1    66.6          16.3 (-10 to 29)
functional             24.3 (19 to 37)  14.5 (0 to 30)    5.2    50.0          22.4 (4 to 67)
====================== ================ ================= ====== ============= ====================

Of the crossings, 23 cells lie on ``reg_clk`` to ``clk`` paths (skew 41.6
ps), 2 on ``tck`` to ``clk`` and 3 on ``clk`` to ``tck``. Per macro the skew
with CRPR runs from -8.8 ps (``u_ctu_ram_3``, ``u_region_ram_1``) to +10.8 ps
(``u_plan_ram``).

The worst hold slack of every mode is +10.24 ps, against sign-off's +10.27
ps. Here the register budgets count from ``u_regs.reg_rdata[10]``, the
register that this session's timer puts nearest the mean, where sign-off
takes ``u_regs.reg_rdata[23]``. The mean arrivals at FF are 133.1 ps
(``clk``) and 116.6 ps (``reg_clk``), as in run 038.

Port delay cells
----------------

Every sample, encoder and register input counts its budget from the register
nearest the mean arrival, with a min input delay of 0. Its hold need, the
delay that its cells must add, is the 10 ps margin plus the skew from that
register to the port register, the 8 ps hold uncertainty and the hold time,
less the data path without the cells. No CRPR applies between the two clock
paths, so the skew carries the early and late derates of both in full:

===== ===== ===== ========= ======== ======== ======== ===== ======= ====== ====== ====== =======
group ports cells cells a   register skew     of it    hold  data    hold   cells' for    without
                  port      - mean   (ps)     derates  time  without need   delay  the    the
                            (ps)              (ps)     (ps)  cells   (ps)   (ps)   need   derates
                                                             (ps)
===== ===== ===== ========= ======== ======== ======== ===== ======= ====== ====== ====== =======
smp   177   654   3.7 (2-4) +4.0     25.9     21.9     6.2   16.3    33.8   42.5   603    284
qp    14    51    3.6 (2-4) -1.6     20.0     21.6     5.8   14.6    29.3   41.6   40     13
bits  39    150   3.8 (3-4) -1.3     20.3     21.6     6.3   15.0    29.5   44.0   112    34
reg   23    23    1         -0.1     16.4     16.4     3.0   36.8    0.6    11.7   14     0
===== ===== ===== ========= ======== ======== ======== ===== ======= ====== ====== ====== =======

The 855 cells of the sample and encoder ports arise from the derates. A port
register lags the mean by at most 6.3 ps, but the check takes the reference
register 11 ps early and the port register 11 ps late, and with the
uncertainty and the hold time that asks 29 to 34 ps of BUFx2 cells at 11 to
12 ps each. At each port's own cell delay sign-off's timing needs 755 of the
855 cells, and 14 of the 23 register cells of the port trim stage, whose
ports now miss the margin by at most 3.1 ps without them. A budget that did
not count the derates of the two clock paths would need 331 cells.

Removable share and hold aim
----------------------------

A cell can go where its path meets the margin with no repair cell at all.
The table counts such cells now and at a skew with CRPR of at most the
given figure (negative: capture ahead of launch). Each count rests on static
timing and the present paths, and removing a cell also changes the load and
slew of its neighbours, which is not modelled.

====================== ===== === =========== ==== ==== ==== ====== ======
class                  cells now of it route 10   5    0    -20    -50
                                 stage
====================== ===== === =========== ==== ==== ==== ====== ======
scan shift             634   103 103         573  630  634  634    634
macro inputs           1,200 10  8           16   18   23   734    1,200
crossings, scan modes  28    22  21          28   28   28   28     28
functional             55    50  48          55   55   55   55     55
====================== ===== === =========== ==== ==== ==== ====== ======

Port cells follow their budget, not a skew, so they are left out here.

Per class, the causes that the tables support:

* Not needed now. 185 cells meet the margin without any repair cell on
  sign-off's parasitics, 180 of them from the route stage, which repairs on
  its global route estimate (run 038: -5.4 ps before repair, +8.6 ps once
  extracted). Together with the 100 port cells beyond the need, these 285
  can go without fixing a cause.
* Scan shift. The chains are stitched after global placement in placement
  order, before the tree, so a link can run from an early register to one
  that is 17.5 ps later on average, with CRPR. The paths need only 3.2 ps on
  average, and at 10 ps of link skew 573 of the 634 cells go. A chain order
  taken after the tree, by clock arrival, is the proposed fix.
* Macro inputs. The SRAM view's hold time is 50 ps, and the macro clocks come
  3.6 ps ahead of their wrapper registers on average with CRPR, where the
  settings aim at 50 ps ahead. At 20 ps ahead 734 of the 1,200 cells go, and
  at 50 ps all. The clock tree stage's estimate put the macros -0.3 to 17.4
  ps ahead at FF (run 038), from taps three nets below the port, so a larger
  offset needs a tap nearer the root.
* Crossings in the scan modes. 22 of 28 are not needed now. The other six lie
  on the first stages of the ``reg_clk`` and ``tck`` synchronizers into
  ``clk`` and follow the root delays, which put ``reg_clk`` 16.5 ps before
  ``clk`` at FF.
* Functional. 50 of 55 are not needed now. Five remain, four in ``u_accum``
  and one from ``u_alloc`` into the plan map's wrapper, at 20 to 30 ps of skew
  with CRPR between clusters.
* Ports. 362 hold cells stand on the scan, TAP and reset inputs, which the
  tester times from the clock pin, so they follow the insertion delay and
  stay. The port delay cells follow the input budget. Only the 100 sample and
  encoder cells beyond the need are counted as removable. The nine register
  port cells beyond it are kept, because the trim stage's guard covers the
  flow's own reference register. A budget without the derates would take
  another 424 and must be agreed with the chip, so it is not counted.

====================== ===== ========= ==================================== =========
class                  cells removable condition                            remaining
====================== ===== ========= ==================================== =========
scan shift             634   573       link skew with CRPR at most 10 ps    61
ports                  1,352 100       port cells trimmed to the need       1,252
macro inputs           1,200 734       macro clocks 20 ps ahead with CRPR   466
crossings, scan modes  28    22        none                                 6
functional             55    50        none                                 5
all                    3,269 1,479                                          1,790
====================== ===== ========= ==================================== =========

The proposed hold aim for release 2.0.1 is therefore 1,800 hold-class cells.
Of the 1,479 removed, 285 need no cause fixed, 470 rest on the chain order
and 724 on the macro clock offset.

Checks and what was not checked
-------------------------------

``scripts/power_classes.py`` was seen to fail: exit 2 on a copy of the
instance table cut inside a line (``instances.tsv:89646: cannot read the line
'g_lane[0'``), exit 2 on a copy cut at a line end (69,581 instances only in
the DEF), exit 2 on a missing DEF, and exit 1 on a copy of ``report.json``
whose sequential figure was raised by 0.1 mW. A second layout was checked
only as the same layout twice (every change 0). The hold tables fail when a
mode's results are missing.

Not checked: the removable shares were not tried on a layout, and none of
the conditions in the aim table has been built. Hold was read at FF alone,
where it binds. The macro hold time comes from the typical SRAM view.
