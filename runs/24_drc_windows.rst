DRC windows of 1.1 and 1.3 drawn by sign-off
============================================

Sign-off's sampled DRC had never drawn window (0,12) of the 1.1 ECO (161
draws) nor window (0,12) of the compact derivative (27 draws), and no
setting names a window. On 2026-12-25, after the release run of commit
11ab4e5 (runs/23_release.rst), both were drawn by more seeds, read in the
same way as before: each draw was started with ``signoff run CONFIG
--only drc --seed N -j 1``, its window files were read with
``scripts/drc_windows.py`` as soon as sign-off had written all of them
(about 1.5 minutes), and the draw was stopped unless it held the window.
Eight draws ran side by side. The layouts are the main tree's, whose DEFs
are those that ``releases.sha256`` names (1.1 fb4313b49db84890, 1.3
dd656629431b5b3a), and all runs used sign-off 1.6d.

The compact derivative
----------------------

Seeds 27 to 107 were read. Seeds 90, 99 and 101 drew (0,12), and each ran
to the end at one thread with ``PASS drc`` (2,007, 2,068 and 2,000 s).
Seed 90 then ran again on the clean checkout of commit 11ab4e5, whose GDS
was built in the release run: ``signoff run signoff/tavistock_compact.toml
--only drc --seed 90 -j 4``, ``PASS drc`` in 588 s, on the same 59 windows.

The ten earlier draws (the default and seeds 1 to 8 and 24, all passed in
runs/22_compact_signoff.rst) were read again from their window files,
stopped once written, and gave the same 205 windows, so a seed draws the
same windows on this die every time. With seeds 90, 99 and 101,
``scripts/drc_windows.py`` gives::

    covered 217 of 294 windows (73.8%), 21 x 14 windows of 9.66 x 9.66 um
    ###.##.#.########...#
    ######...##.####.....
    ######...########...#
    ###.##...#..#####....
    ##################...
    #################.#..
    ################..#..
    #################.#..
    ##########.######.#..
    #.####.##############
    ###..#...##.#########
    ###..#...##.##.######
    ###.##......#########
    ..#.###..##.########.

Every window over the derivative's pins and port buffers (the west column's
rows 1 to 13, the east column's rows 3 and 4, the north row's columns 12 to
15) is now among those that sign-off's drc checked and passed.

The 1.1 ECO
-----------

Seeds 1000 to 1159 were read. Seed 1125 drew (0,12) with 73 other windows.
It ran to the end at one thread with ``PASS drc`` (2,834 s). The draws
that had covered the other touched windows (the default and seeds 14, 15,
16, 24, 25 and 28) had run on the layout before its hold round, so they ran
again on the current layout, seven side by side at two threads each
(``signoff run signoff/tavistock_eco1.toml --only drc [--seed N] -j 2``):
all passed, in 1,493 to 1,592 s. With seed 777 (runs/23_release.rst) that
makes nine whole, passing draws on the layout, and
``scripts/eco_windows.py`` over them passes::

    $PYTHON_EXE scripts/eco_windows.py --start build/flow/final/tavistock.def \
        --final build/eco/final/tavistock.def DEFAULT SEED14 SEED15 SEED16 SEED24 SEED25 SEED28 SEED777 SEED1125
    eco windows: 106 changed cells and 175 changed nets touch 34 of 368 windows; the DRC runs checked 231, 34 of them touched
    PASS: every window that the ECO touched was checked

The nine draws cover 231 of the die's 368 windows (62.8%). Window (0,12)
was missed by 320 of the 321 draws read in all, so it is drawn, but
rarely, and the reason of the row (that sign-off never draws it) no longer holds. The row ``eco_windows``
left ``tb/pending``, which now holds no row, and ``signoff lock`` and
``--only lock`` still pass. ``make check-eco-undrawn-window`` and ``make
check-compact-undrawn-windows`` stay as extra checks of the flow's deck on
those windows.
