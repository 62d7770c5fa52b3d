048 Release 2.0.1 timed at 800 ps
=================================

The 1.25 GHz grade closes the release 2.0.1 function with an 800 ps core
clock. Before any change to the layout, the routed database of run 044 was
timed with the grade's constraints (``constraints/1250``: ``clk`` at 800 ps
in func and bist, 24 ps of setup uncertainty, every port budget and the other
clocks as at 1.1 GHz) and with the SS parasitics that run 044's sign-off
extracted. No layout was rebuilt for this record.

Commands
--------

Sign-off's own timing, from the project's root::

    signoff run signoff/nickeline_rc_1250.toml --only slack,clocks,electrical -j 3 \
      -D def=RUN044/layout/6_final.def -D synth=RUN044/synth/nickeline_rc.v \
      -D gds=RUN044/layout/6_final.gds --out OUT

and the endpoints by class, unit and make-up (``scripts/setup_classes.tcl``,
one mode a session, and ``scripts/setup_classes.py``)::

    make setup-classes GRADE=1250 TIMING_DB=RUN044/layout/6_final.odb \
      TIMING_SIGNOFF=RUN044/signoff/nickeline_rc TIMING_DIR=OUT

where RUN044 is run 044's build folder. The session reads the slow libraries,
the database, sign-off's SS parasitics and the mode's constraints with the
tree built, and takes the port reference registers from sign-off's
constraints as read. It stops on a missing input and on a path whose parts do
not add up to the timer's slack within 0.5 ps (seen to fail on a copy that
left the wire delay out), and the report script exits 1 on a missing or
unreadable table.

Sign-off
--------

::

    FAIL  slack        70 of 72 items passed, 387 s
          fail setup/func/SS: -0.076523 ns (at least 0), g_lane[1].u_lane.column_pair[0][0]$_DFF_P_/QN
            to g_lane[1].u_lane.coefficient_high[2][14]$_DFF_P_/D; 249 of 24709 endpoints miss, by 7.017 ns in all
          fail setup/bist/SS: -0.076523 ns (at least 0), ... 249 of 24703 endpoints miss, by 7.017 ns in all
    PASS  electrical   25 of 25 items passed, 386 s

Hold, the clock checks and every other setup item pass. At 909 ps the same
path has +29.2 ps (run 044), and 29.2 - 109 + 3.3 (the smaller uncertainty)
gives the -76.5 ps seen here.

Failing endpoints
-----------------

The project's timer reads 260 endpoints below 0 ps in func, worst -76.62 ps,
-7,327 ps in all (sign-off reads 249 and -7,017 ps; the project's session
differs by up to 0.1 ps an endpoint). Bist fails on the same endpoints.

================= ========= ======= ====== ======== ======== ======
class             endpoints worst   < -60  -60..-40 -40..-20 -20..0
================= ========= ======= ====== ======== ======== ======
macro read        0
macro write       0
port              0
clock gate enable 0
scan shift        0
fitter            30        -57.29  0      5        11       14
lanes             147       -76.62  13     26       57       51
the rest          83        -74.67  7      15       25       36
all               260       -76.62  20     46       93       101
================= ========= ======= ====== ======== ======== ======

================= ========= =======
unit              endpoints worst
================= ========= =======
g_lane[1].u_lane  77        -76.62
u_accum           52        -74.67
g_lane[0].u_lane  70        -66.88
u_corrector       7         -66.76
u_fitter          36        -57.29
u_alloc           17        -43.33
u_bist            1         -25.52
================= ========= =======

The classes that meet 800 ps have, at their worst: port +52.3 ps
(``scan_out[8]``, whose budget is 40% of the period), clock gate enable
+39.5 ps, macro write +343.4 ps, scan shift +403.1 ps and macro read
+477.6 ps. The sample stream keeps 326 ps from the mean arrival to its first
register at 800 ps and the encoder ports 446 ps, and neither is near failing.

Make-up of the worst paths
--------------------------

In ps, for the worst path of each failing class:

==================== ====== ====== ========
part                 fitter lanes  the rest
==================== ====== ====== ========
launch clock         215.4  230.6  227.5
clock-to-output      120.6  112.1  83.0
cells, RVT           305.3  59.4   369.5
cells, LVT           236.2  552.1  295.1
cells, SLVT          120.0  60.1   48.0
wire                 4.2    2.0    6.5
capture clock        186.7  178.4  189.2
common path credit   15.8   11.1   11.1
setup time           34.1   25.8   21.4
slack                -57.3  -76.6  -74.7
cells on the path    17     19     17
delay in x1 cells    528.2  406.3  457.7
delay in x2 cells    133.4  265.4  206.9
delay in x3 cells    0      0      48.0
==================== ====== ====== ========

The paths are u_fitter.multiplier[2] to u_fitter.partial_0[22], g_lane[1]
column_pair[0][0] to coefficient_high[2][14], and u_accum.point_x[7][7] to
xx_partial_low[20]. The wires take a few ps, so the cells set the time. The
lane path is LVT already, and its capture register clocks 52 ps before its
launch register (41 ps after the common path credit). The two registers sit
behind different copies of the lane's unit clock gate (``u_icg`` copies 6 and
8), whose branches differ by that much.
The fitter and accumulator paths are mostly RVT. Clock-to-output (83 to
121 ps) and setup (21 to 34 ps) take a fifth of the period.

Instances by threshold voltage
------------------------------

============ ====== ===== ===== ======
instances    RVT    LVT   SLVT  all
============ ====== ===== ===== ======
logic        35,500 3,064 1,103 39,667
registers    11,710 0     0     11,710
latches      2      0     0     2
clock gates  412    0     0     412
============ ====== ===== ===== ======

Logic counts every cell that is not physical only, registers and clock
gates included. The hold class by endpoint class is that of run 044: scan
shift 275, ports 657, macro inputs 538, crossings 7, functional 62, 1,539 in
all.

Means chosen
------------

* Lanes, the fitter and the rest: synthesis at 800 ps, with LVT cells
  available (``EXTRA_VT``) as at 1.1 GHz, and setup repair that takes LVT
  before SLVT (``setup_first_pass_barred`` in ``flow/settings_1250.tcl``).
  A 10% miss closes with LVT on RVT cells; the lane path is LVT already and
  needs SLVT or new logic, which synthesis at the grade's period gives.
* Registers, latches and clock gates stay RVT. Clock-to-output and setup
  take 104 to 155 ps on these paths, but no class is limited by them alone,
  and a faster register would shorten every scan link's hold.
* Clock gate enables: the synthesis margin is raised from 60 to 110 ps, the
  whole loss of run 044's worst enable from placement to the clock tree
  (design review DR-35). At 800 ps all 945 gates of the 1.1 GHz netlist still
  meet it, so synthesis gates the same 7,374 bits.
* The clock tree keeps release 2.0.1's structure, buffers, gate copies and
  sizes, with no useful skew. The skew on the worst lane path is left as it
  is.
* Ports, macros and scan shift need no means at 800 ps.

The first trial layouts of the grade (run 049) ran with these means, set from
the grade's plan, before this record was read, and the record confirms them.
