027 DRC draws on the release 1.1 layout
=======================================

The DRC deck of a sign-off run checks 76 of the die's 378 windows, and a
seed draws another set. On the layout of runs 024 and 025 (identical final
DEF), draws with seeds 1 to 62 ran as ``signoff run ... --only drc --seed N``,
each with its own output folder, four at a time. Every draw passed with no
marker outside the rules that stock blocks break. ``scripts/drc_windows.py``
placed each draw's windows on the die, in seed order after the whole run of
run 024:

::

    die 134.46 x 268.92 um: 14 x 27 = 378 windows of 9.60 x 9.96 um
    covered by the union of 63 draws: 310 (82.0%)
    windows added: whole run 76, seed 1 49, seed 2 33, seed 10 6, seed 20 1,
    seed 30 1, seeds 54 to 56 none, seed 62 1

Seeds 54, 55 and 56 were the first three draws in a row that added no
window, at a union of 302. The draws that had already started ran on to seed
62, which added eight more. The draws stopped there because their output
folders (about 740 MB each) had filled the disk, not because of the rule.
The rule is therefore met, but more draws would still add windows.

The 68 windows that no draw reached hold:

==================================== ======== ===============
content                              windows  standard cells
==================================== ======== ===============
more than half an SRAM macro         41       10
fewer than 20 standard cells         20       24
more than half the keep-out          5        0
standard cells                       2        57
==================================== ======== ===============

The two with cells are (11,13), beside the region banks (20 cells, 23%
macro), and (8,26), at the north edge between CTU banks (37 cells, 33%
macro). The SRAM macros stand in the GDS as black boxes, so a window over one
holds only the block's wires and the macro's pins. These 68 windows are
unchecked.
