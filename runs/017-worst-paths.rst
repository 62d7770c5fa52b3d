017 Worst paths by class
=========================

Sign-off passed run 014 with +8.6 ps of setup at SS and +11.0 ps of hold at
FF, but kept no path of the layout on record. ``make paths`` now times the
final database one corner a session (func and bist at SS for setup; func,
shift, capture and bist at FF for hold) with the mode's SDC and propagated
clocks, and sorts every endpoint within 50 ps into a class by its start and
end pins. The figures below are from the layout of run 014, read with
sign-off's own parasitics (``make paths PATHS_SPEF_DIR=`` the parasitics
folder of the whole sign-off run). The layout was not rebuilt, and no flow
file changed.

Classes
-------

The first rule that matches decides.

===================== ========================================================
class                 rule
===================== ========================================================
macro read            the path starts at a macro's clock pin
macro write           the path ends at a macro input (through the BIST collar)
port                  the path starts at an input port or ends at an output
clock gate enable     the path ends at a clock gate
scan shift            the path ends at the SI pin of a scan flip-flop
fitter                start and end registers are both in ``u_fitter``
other                 every other path
===================== ========================================================

Depth counts the cells between the registers, and logic those that are not
buffers, inverters or delay cells. Latencies are the late launch and early
capture arrivals for setup, the reverse for hold.

=================== ============ ============ ============ ============
class               setup func   setup bist   hold func    hold shift,
                    and bist SS  SS (ps)      and bist FF  capture FF
                    (ps)                      (ps)         (ps)
=================== ============ ============ ============ ============
port                +6.5 (179)   +6.5 (179)   +35.9 (0)    +11.1 (93)
other               +22.1 (0)    +22.1 (0)    +15.8 (36)   +15.8 (40)
fitter              +23.2 (0)    +23.2 (0)    +17.9 (2)    +17.9 (2)
macro write         \-           \-           +11.6 (487)  +11.6 (485)
scan shift          \-           \-           +11.0 (1284) +11.0 (1284)
macro read          \-           \-           \-           \-
clock gate enable   \-           \-           \-           \-
=================== ============ ============ ============ ============

Each cell gives the worst slack and, in parentheses, the endpoints below
20 ps. A dash marks a class with no endpoint within 50 ps. Hold repair pads
every hold path to its 10 ps margin, so many hold endpoints lie between 10
and 20 ps by design.

The ten worst setup paths of func and bist at SS are the same, and all are
ports. Nine are sample ports through their port buffer and 20 SLVT port delay
cells (21 cells, no logic) into ``u_input.port_data``, the tenth is
``qp_req_ctu[4]`` with 24 cells::

    slack class  startpoint     endpoint                      launch capture cells logic
      6.5 port   smp_data[95]   u_input.port_data[95]/D           -   173.7    21     0
      6.8 port   smp_data[56]   u_input.port_data[56]/D           -   175.2    21     0
      7.8 port   qp_req_ctu[4]  u_corrector.request_ctu[4]/D      -   171.7    24     0

The worst register paths are the lanes' Hadamard coefficients
(``column_pair`` to ``coefficient``, 18 to 21 cells) at +22.1 ps, and the
fitter's byte partial products (``multiplier`` to ``partial_0`` to
``partial_3``) at +23.2 ps. The fitter's 34-bit subtract and select has no
endpoint within 50 ps. At FF the worst hold paths of every mode are direct
scan connections (QN to SI, no cell between), then the macro write data::

    slack class        startpoint                  endpoint                                launch capture
     11.0 scan shift   u_input.block_col[4]        g_lane[0].u_lane.array_word[6][6][6]/SI  116.4  139.7
     11.6 macro write  u_ctu_ram_0.write_data[21]  u_ctu_ram_0.u_ram/wd_in[21]              138.0  146.5

In shift and capture the sample port ``smp_data[73]`` holds +11.1 ps through
19 port delay cells.

Agreement with sign-off
-----------------------

============================ ========= ============
worst slack (ps)             here      sign-off
============================ ========= ============
setup, func and bist, SS     +6.5      +8.6
hold, every mode, FF         +11.0     +11.0
============================ ========= ============

Hold agrees exactly. Setup reads 2.1 ps lower here on the same path
(``smp_data[95]``), because the sample budget counts from a register nearest
the mean clock arrival, and the layout tool's copy of the SDC helper picks
another register than sign-off's timer does. Sign-off takes
``u_accum.point_xx[20]`` (216.9 ps), this script a lane register at 219.0 ps,
which moves the data arrival by 2.1 ps and leaves the required time as it
is. ``make paths`` fails when a worst slack differs from sign-off's by more
than 3 ps, and it did fail with a 1 ps allowance on the flow's own SPEF.

On the flow's own ``6_final.spef`` the same script reads +4.8 ps of setup and
+11.1 ps of hold, and the register paths read 8 to 9 ps lower (lanes +14.4,
fitter +14.1). The flow's final report gives +1.9 ps of setup on that SPEF.
That stage reads the SDC before its SPEF and times both corners in one
session, and which of the two moves its figure was not traced.

Hold repair cells
-----------------

The final layout holds 3,118 hold repair cells (``hold*``) and 4,516 port
delay cells. Each is counted once, by the timing endpoints that its output
reaches, in this order: a macro pin, the SI pin of a scan flip-flop, an
output port or a register that an input port reaches with no register
between, and any other endpoint.

================ ========== =========== =======
protects         hold       port delay  total
================ ========== =========== =======
macro inputs     1,357      0           1,357
ports            832        4,516       5,348
scan paths       862        0           862
other            67         0           67
all              3,118      4,516       7,634
================ ========== =========== =======

Most of the macro cells sit between a wrapper register and its collar mux,
so a count by the cell's own loads alone would call them other.

Macro clocks
------------

The offset is the mean clock arrival of the registers that drive a macro's
inputs less the arrival at the macro's clock pin, midway between early and
late.

====================== ============ ============
macro                  ahead, SS    ahead, FF
                       (ps)         (ps)
====================== ============ ============
``u_ctu_ram_0`` to 7   8.4 to 13.3  8.1 to 13.3
``u_region_ram_0``     17.8         15.4
``u_region_ram_1``     16.1         14.4
``u_plan_ram``         -4.2         -4.4
====================== ============ ============

As in run 013, the macros come some 10 ps ahead of their drivers at FF
against the 50 ps that the clock stage aims for, and ``u_plan_ram`` comes
after them. The macros need 50 ps of hold, so each input path is padded by
about 40 ps, and the 1,357 macro input cells follow from the offset. The
taps may start only at the third net below the clock port, where the tree
reaches 85 to 92 ps at FF, and the two macro clock buffers with their wire
add 43 to 54 ps, so no tap is early enough.

Fixes tried
-----------

No class was fixed in the flow. The sample ports limit setup, and their
delay cells are there for the tester's hold in the scan modes. That window
follows from the insertion delay of the tree, which this run did not change.
The lanes and the fitter keep 22 ps and more. Hold stands at the repair
margin in every class.

The macro offset was tried once at the clock tree stage, from the placement
of run 014 in a scratch folder, with taps allowed from the first net below
the port. It was judged at that stage and not carried on:

======================================= ============ ============
figure, clock tree stage                run 014      trunk taps
======================================= ============ ============
macros ahead at FF (ps)                 -5.8 to 12.1 15.8 to 53.5
hold repair cells                       1,958        1,193
port delay cells                        4,516        4,588
scan-mode hold cells                    0            74
clk mean arrival, SS (ps)               207.3        215.7
clk mean arrival, FF (ps)               136.7        145.3
setup WNS, func, SS (ps)                +4.9         +2.5
hold WNS, shift and capture, FF (ps)    +6.1         +1.0
======================================= ============ ============

The taps load the root and trunk nets, so every register is clocked 8.4 ps
later, and the sample ports' scan-mode hold drops below the 10 ps margin.
Clocking the macros earlier needs a branch that puts one load on the trunk,
which was not built.

Not run
-------

No layout was rebuilt and no sign-off run was made, since no flow file
changed. The hold tables take every endpoint within 50 ps and the ten worst
of each path group. The analysis was not repeated in OpenROAD from the DEF,
which would show whether its helper picks sign-off's reference register.
Recovery, removal and clock gating checks, which sign-off also enables, were
not turned on here.
