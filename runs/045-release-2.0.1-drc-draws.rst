045 DRC draws on the release 2.0.1 layout
=========================================

The sign-off DRC deck checks a draw of 76 of the die's 378 windows (14 x 27
windows of 9.60 x 9.96 um), and ``--seed N`` draws others. The release 2.0.1
layout (final DEF of runs 044 and 046, identical) was checked by the draw of
run 044's sign-off, the same draw in the release run, and six further draws::

    signoff run signoff/nickeline_rc.toml -j 2 --only drc --seed N --out FOLDER

Every draw passed with 0 violations. Seeds 1 to 9 were started three at a
time and kept only if their window clips reached a window with standard cells
that no kept draw had reached. Seeds 1 to 6 were kept and ran to their end.
Seeds 7 to 9 were kept but stopped before the deck ended, to land the release
in its time, and count for nothing.

``scripts/drc_windows.py`` counts what the draws checked; its whole output,
with every unchecked window and what it holds, is
``runs/045-drc-windows.txt``::

    windows that each draw added: 76, 0 (the release run's draw is the same), 49, 27, 14, 8, 7, 6
    covered by the union of 8 draws: 187 of 378
    unchecked windows by what they hold:
      mostly SRAM macro: 106 windows, 354 cells in all
      fewer than 20 cells: 53 windows, 204 cells in all
      standard cells: 25 windows, 1879 cells in all
      mostly keep-out: 7 windows, 0 cells in all

Of the 191 unchecked windows, 69 hold at least one standard cell, 2,437 cells
in all, 1,879 of them in the 25 windows with 20 cells or more, such as (1,15)
with 251 cells and (10,7) with 227. The draws did not cover every window that
holds a cell. The last draws added ever fewer windows (8, 7 and 6), and the
window list in the text file stands for what was not checked. The spare groups
and revision cells were not aimed at. The draw of the default seed differs
from release 2.0's, so the draws depend on the layout as well as the seed.
