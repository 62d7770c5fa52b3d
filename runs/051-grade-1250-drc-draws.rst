051 DRC draws on the 1.25 GHz layout
====================================

The sign-off DRC deck checks a draw of 76 of the die's 378 windows (14 x 27
windows of 9.60 x 9.96 um), and ``--seed N`` draws others. The 1.25 GHz
grade's final layout (run 050) was checked by run 050's draw and six further
draws, three at a time::

    signoff run signoff/nickeline_rc_1250.toml -j 2 --only drc --seed N --out FOLDER

Every draw passed with 0 violations, in 1,254 to 1,435 s each. The release
run draws the default seed on an identical layout, which adds no window.
``scripts/drc_windows.py`` counts what the draws checked; its whole output,
with every unchecked window and what it holds, is
``runs/051-drc-windows-1250.txt``::

    windows that each draw added: 76, 45, 27, 16, 13, 8, 6
    covered by the union of 7 draws: 191 (50.5%)
    unchecked windows by what they hold:
      mostly SRAM macro: 105 windows, 286 cells in all
      fewer than 20 cells: 57 windows, 243 cells in all
      standard cells: 18 windows, 1493 cells in all
      mostly keep-out: 7 windows, 0 cells in all

Of the 187 unchecked windows, 62 hold at least one standard cell, 2,022 cells
in all, 1,493 of them in the 18 windows with 20 cells or more. The draws did
not cover every window that holds a cell, and the window list stands for what
was not checked. Each draw added fewer windows than the one before it (8 and
6 at the end), so covering the rest by seeds alone would take many more
draws. The spare groups and revision cells were not aimed at.
