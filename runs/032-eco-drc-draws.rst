032 DRC draws on the release 1.2 ECO layout
===========================================

The sign-off DRC deck runs on a draw of 76 of the die's 378 windows. The ECO
changed cells in 26 windows: 437 cells were added and 135 removed, most of
them between the corrector and the register block (window columns 6 to 12,
rows 2 to 6) and a few in column 10, rows 10 and 11. The windows were counted
by the cells alone: the 1,131 rerouted nets also cross windows whose cells
did not change, and those were not listed. The whole
run of run 029 had checked 13 of those 26. Four more draws
(``signoff run signoff/nickeline_rc_eco.toml --only drc --seed N`` for N of
1 to 4, in the working tree on the ECO database, whose DEF is identical to
run 029's) all pass with 0 violations:

=========== ============ ===================== =========================
draw        violations   windows added         union of the draws
=========== ============ ===================== =========================
run 029     0            76                    76
seed 1      0            47                    123
seed 2      0            34                    157
seed 3      0            13                    170
seed 4      0            11                    181
=========== ============ ===================== =========================

The five draws checked 24 of the 26 changed windows, and every window that
holds more than two of the new cells. The two left are (2,7), with two new
cells, and (10,10), with one. In all, 181 windows of the ECO layout were
checked and 197 were not: 108 mostly over SRAM macros, 46 with fewer than
20 cells, 8 mostly keep-out, and 35 other windows of standard cells. The 63
draws of run 027 checked 310 windows of the release 1.1 layout, whose cells
the ECO left in place in all but the 26 windows above. A fifth draw was
stopped unfinished, because each draw took 22 to 24 minutes beside the
release run.

Correction
----------

The window named (2,7) above is (7,2), column 7 and row 2, between the
register block and the corrector. It holds 3 added and 6 removed cells, so
one window with more than two new cells was left unchecked. The windows were
counted by cells alone, and the rerouted wires of the ECO reach 73 windows in
all, of which these five draws checked 60. Run 037 gives the count by cells
and wires.
