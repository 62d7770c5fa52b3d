060 Metal-only ECO of both grades
=================================

``make eco-layout`` (and ``GRADE=1250``) on the base layouts of runs 044
and 050, rebuilt from this tree with their final DEFs identical (sha256
06ade8f2... and 70c5dffd..., checked by the stage before it starts), and on
the patched copy of run 059. Each stage runs in seconds: the patch search
about 2.5 minutes, the connections and route 6 s, the final database,
netlist, extraction and timing 25 s.

The patch
---------

Synthesis of the patched RTL gives bit 0 of the count a cone of seven gates
over the 16 count bits and the synchronous reset (four OR4 and OR5 gates of
the QN outputs, an AOI21 and two inverters), so copied as it stands it would
take seven spare gates and more than one group. ``scripts/eco_spares.py``
instead simulates that cone on all 131,072 patterns of the 17 signals that it
reads. The old and new functions differ on one pattern (every count bit set
and the reset low). It then searches forms of one or two spare gates over
the nets of the base's own count cones that read only those signals. No form
of one gate exists, 88 forms of two gates do in the 1.1 GHz netlist and 84
in the 1.25 GHz one, and the stage takes the one with the shallowest terms.
In both grades that is::

    p0 = NOR2(carry, count[15] QN)
    Y  = AO22(p0, reset_n, count[0] QN, reset_n)

where ``carry`` is the incrementer's NAND of bits 14:0 (the inverted carry,
as both netlists hold it) and ``reset_n`` a buffered copy of the reset
synchronizer's QN. When bit 0 is 0 this is the reset term, as before. When it
is 1 it is the carry of all 16 bits, so 65,535 goes to 1. The chosen form was
checked against the resynthesized cone on every pattern. No hold or buffer
cell sits on the data pin in either grade; the stage would have driven the
input of such a chain so that its delay stays on the new path.

======================= ================================== ==================================
item                    1.1 GHz (2.0.1 to 2.1)             1.25 GHz (2.0.1-1250 to 2.1-1250)
======================= ================================== ==================================
carry net               ``u_corrector._1789_``             ``u_corrector._1786_``
reset net               ``net10351``                       ``net9640``
NOR2                    ``spare_unit_corrector_nor2``,     ``spare_grid_07_nor2``, 20.3 um
                        17.8 um
AO22                    ``spare_unit_corrector_ao22``,     ``spare_grid_07_ao22``, 15.4 um
                        13.9 um
group and its distance  ``unit_corrector``, 14.3 um from   ``grid_07``, 15.7 um from the
                        the patch's nets                   patch's nets
groups within 40 um     9                                  8
old data-pin driver     AND2 ``u_corrector._3319_`` keeps  AND2 ``u_corrector._3346_`` left
                        its other load (an AO32)           in place, output unconnected
revision nets moved     ``u_regs._1027_``,                 ``u_regs._1026_``,
                        ``u_tap._205_``                    ``u_tap._199_``
======================= ================================== ==================================

The distances are from the spare to the farthest cell that it connects. In
the 1.25 GHz grade the corrector's unit group stands 44 um from the count's
registers, out of reach, and the register block's group (14.0 um) is kept for
late fixes of that unit, so the nearest grid group serves. The revision cells
are ``u_regs.revision[0]`` (ID bit 0) and ``u_tap.revision[0]`` (IDCODE bit
28), each moved from its TIELO to its TIEHI, whose unread net goes to the
TIELO. The mapping tables are ``$(BUILD)/eco/layout/reports/patch/spare_mapping.csv``,
excerpted here for the 1.1 GHz grade::

    gate,function,spare,cell,group,pins,distance_um
    u_corrector.plan_end_count[0] p0,NOR2,spare_unit_corrector_nor2,NOR2x1_ASAP7_75t_R,unit_corrector,A=u_corrector._1789_;B=_1758_;Y=eco_plan_end_count_0_0,17.8
    u_corrector.plan_end_count[0] Y,AO22,spare_unit_corrector_ao22,AO22x1_ASAP7_75t_R,unit_corrector,A1=eco_plan_end_count_0_0;A2=net10351;B1=_1743_;B2=net10351;Y=eco_plan_end_count_0_next,13.9

With a reach of 2 um the stage stops as it should::

    u_corrector.plan_end_count[0]: no free spare group within 2 um of the patch's nets (93.5, 49.3) holds {'NOR2': 1, 'AO22': 1}; the nearest that holds it is grid_08 at 4.0 um

Connections and route
---------------------

``flow/eco_metal.tcl`` moves the pins on the base DEF and takes the wires off
the changed nets: the two new nets, the four nets that gain a spare input,
the spare group's tie net, the old data-pin net and the four revision nets.
Every other wire becomes a fixed special shape before the router starts, so
it can neither move nor rip up a neighbour or a clock trunk. Only the changed
nets are routed, on M2 to M7, and ``scripts/def_splice.py`` puts them into the
base DEF, whose other lines stay as they were.

1.1 GHz, from ``reports/route.txt``::

    changed net                            pins   start um     ECO um
    _1743_                                    7        2.8       17.5
    _1758_                                    7        6.3       25.8
    eco_plan_end_count_0_0                    2        0.0        0.6
    eco_plan_end_count_0_next                 2        0.0       14.1
    net10351                                 43       35.2       37.4
    spare_unit_corrector_low                 24        5.5        5.3
    u_corrector._1751_                        2        1.2        0.4
    u_corrector._1789_                        5        1.1       24.9
    u_regs._1027_                             2        1.0        1.2
    u_regs.revision[0].u_bit._1_              1        0.0        0.0
    u_tap._205_                               2        1.3        1.4
    u_tap.revision[0].u_bit._1_               1        0.0        0.0

    nets held as special wires  41459
    changed nets                12
    router violations           0

=========================== ====================== ======================
figure                      1.1 GHz                1.25 GHz
=========================== ====================== ======================
changed nets                12                     12
nets routed again           10                     9
wire of the changed nets    128 um, 215 vias       143 um, 154 vias
layers used                 M2 to M6               M2 to M6
router violations           0                      0
nets held                   41,459                 42,667
nets in the DEF             41,627 to 41,629       42,776 to 42,778
cells by class              logic +2, spare -2,    logic +2, spare -2,
                            all else the same      all else the same
=========================== ====================== ======================

In the 1.25 GHz grade the old data-pin net now connects its driver alone and
has no wire, like the two unread revision nets in both grades.

Timing of the changed paths, from the stage's own extraction (the sign-off's
figures are in run 061): the worst setup path through a changed net has
+103.6 ps at SS (1.1 GHz, against the block's +22.2 ps in the same report)
and +157.3 ps (1.25 GHz, against +32.2 ps), and the worst hold path +42.8 ps
and +45.7 ps at FF. The new paths are therefore off the critical ones, and
no other choice of spares was needed.

Pictures: ``runs/060-eco-1100.png`` and ``runs/060-eco-1250.png`` mark the
changed nets in blue on each whole layout, with spare groups in yellow and
revision cells in red; the ``-window`` pictures show the patch from 60 to 140
um by 20 to 90 um (1.1 GHz) and 40 to 120 um by 5 to 75 um (1.25 GHz).
