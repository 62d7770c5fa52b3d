037 DRC draws on the release 1.3 layout
=======================================

The sign-off DRC deck checks a draw of 76 of the die's 378 windows, and
``--seed N`` draws others. The release 1.3 layout of runs 033 and 034 (final
DEF unchanged) was checked by the draw of run 034's whole sign-off and by 16
further draws (``signoff run signoff/nickeline_rc_release_1_3.toml --only drc
--seed N``, each with its own output folder). Every one of the 17 passed with
0 violations.

The windows to cover are those that hold a cell or a rerouted wire of either
ECO, counted by ``scripts/drc_windows.py --changes`` from the DEF files of
releases 1.1, 1.2 and 1.3: release 1.2 touched 73 windows (26 with cells),
release 1.3 touched 28 (7 with cells), 77 in all.

Seeds 1 to 3 ran whole. For seeds 4 to 80 each draw was started and its
window clips, which the draw writes before the deck runs, were placed on the
die. A draw that reached a window still unchecked ran to its end; the others
were stopped as soon as their clips were written and the deck had started on
the first of them, and count for nothing. 13 draws were kept (seeds 4 to 7, 10, 12, 13, 14, 17,
23, 27, 31 and 53), and the window map below counts only the 17 whole draws.

::

    covered by the union of 17 draws: 257 (68.0%)
    changes release 1.2: windows that hold either: 73, checked by the draws: 72 of 73
    changes release 1.3: windows that hold either: 28, checked by the draws: 27 of 28
      unchecked: (10,13)  changed cells 0  rerouted nets 4  macro 31%  cells 5

One window with ECO changes stays unchecked: (10,13), column 10 and row 13,
beside the region banks. It holds no changed cell, but 2 wires of release 1.2
and 4 of release 1.3 pass it, and only 5 standard cells, so no seed up to 80
drew it. The two windows that run 032 left (7,2) and (10,10) are checked
(seeds 27 and 17).

The other 120 unchecked windows hold no change: 75 lie mostly over SRAM
macros, 37 hold fewer than 20 cells, 6 lie mostly in the keep-out, and 3 hold
standard cells, (11,11), (11,13) and (8,26), with 50, 20 and 37 cells. The
script warns that the draws did not read the release 1.2 final DEF: that is
intended, since the release 1.2 changes are checked where they stand in the
release 1.3 layout.
