039 DRC draws on the release 2.0 layout
=======================================

The sign-off DRC deck checks a draw of 76 of the die's 378 windows (14 x 27
windows of 9.60 x 9.96 um), and ``--seed N`` draws others. The release 2.0
layout (final DEF of runs 038 and 040, identical) was checked by the draw of
run 038's sign-off, the same draw in the release run, and 8 further draws::

    signoff run signoff/nickeline_rc.toml -j 2 --only drc --seed N --out FOLDER

Every draw passed with 0 violations. Seeds 1 to 8 were started one or two at
a time; each was kept only if its window clips, which a draw writes before the
deck runs, reached a window with standard cells that no kept draw had yet
reached (the cell windows for this choice were counted on a 10 um grid, a
little coarser than the deck's). All 8 were kept and ran to their end. A
ninth draw was stopped before its clips were judged and counts for nothing.

``scripts/drc_windows.py`` counts what the draws checked; its whole output,
with every unchecked window and what it holds, is
``runs/039-drc-windows.txt``::

    covered by the union of 10 draws: 208 (55.0%)
    windows that each draw added: 76, 0 (the release run's draw is the same), 49, 31, 18, 13, 13, 4, 3, 1
    unchecked windows by what they hold:
      mostly SRAM macro: 103 windows, 365 cells in all
      fewer than 20 cells: 37 windows, 189 cells in all
      standard cells: 23 windows, 1800 cells in all
      mostly keep-out: 7 windows, 0 cells in all

Of the 170 unchecked windows, 113 hold no standard cell and 57 hold at least
one: 2,354 cells in all, 1,800 of them in the 23 windows with 20 cells or
more, such as (10,17) with 295 cells beside the region banks, (10,7) with 184
and (5,0) with 148 along the south edge. The draws did not cover every window
that holds a cell. The later draws added ever fewer windows (4, 3 and 1), and
no more were run in the time of this release.

The draws were not aimed at the spare groups and revision cells. 13 of the
45 spare groups lie wholly or in part in unchecked windows: ``grid_02`` and
``unit_regs`` in (6,1), ``grid_03`` in (9,1), ``grid_04`` in (12,1),
``grid_18`` in (10,10), ``grid_23`` in (10,13), ``grid_28`` in (11,16),
``grid_29`` in (1,19), ``grid_32`` in (10,19), ``grid_33`` in (1,22),
``grid_37`` in (11,22), ``grid_38`` in (1,25) and (2,25), and ``grid_39`` in
(2,25) and (3,25). The eight cells of the four TAP revision bits lie in
(10,17), which is unchecked; the 16 cells of the register bits lie in checked
windows. The windows were found from each cell's lower-left corner.
