Release run of 1.1
==================

``make release`` on a clean checkout of commit b98cff5 rebuilt release 1.0
from synthesis to GDS and its views, ran its whole sign-off and own checks,
then built the channel ECO on 1.0's routed database (patched synthesis, the
patch, the two layout rounds, the final steps and the views) and ran the
ECO's whole sign-off and own checks, and last ran ``signoff run --release``
on both configurations with their planted faults. The checkout stood beside
the specification's limits, so the lock was compared in every sign-off run.
The run started with an empty ``build/`` and an empty ``HOME``, with the
layout at ``NUM_CORES=6`` and sign-off at 10 cores.

Layouts
-------

The rebuilt 1.0 layout is the release's: DEF sha256 695659a920cb7e5e. The
ECO layout has DEF sha256 51c083c39f51bea4 and SPEF 304b0d687d236b9c, the
same as on the main tree where the ECO was developed (``12_eco_channel.rst``).

Verdicts
--------

The steps of ``make release`` gave (runs/signoff_report.txt has the
lines)::

    signoff run signoff/tavistock.toml -j 10
    SIGNOFF PASS tavistock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make own-checks
    7 passed, 0 failed
    signoff run signoff/tavistock_eco1.toml -j 10
    SIGNOFF PASS tavistock_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make own-checks FINAL_DIR=build/eco/final FINAL_NAME=tavistock CHECKS_DIR=build/eco/checks CHECKS_SRC=build/eco/src
    7 passed, 0 failed
    signoff run signoff/tavistock.toml -j 10 --release --out build/signoff/release
    (every item up to goals passed; stopped during the faults)

The lock passed in every run (2 of 2 files for 1.0, 1 of 1 for the ECO,
whose configuration includes the same limits file). The run was stopped
during 1.0's planted faults. While it ran, the trial of the ECO's faults on
the main tree showed that the ECO's read-enable fault never took effect:
its recipe patched the ECO's source copy, and the fault's synthesis made
that copy again from the committed sources. Commit fead8be gives the fault
the RTL patch and ``make eco-synth`` instead, and changes nothing else. The
ECO's release bars then ran on the same clean build, checked out at
fead8be::

    signoff run signoff/tavistock_eco1.toml -j 12 --release --out build/signoff/eco1_release
    (every item up to goals passed; stopped for time during the nine planted faults)

In that run sign-off's ``rtl`` check left 687 compare points to random
cycles, against 163 in the whole sign-off of the same layout, so the number
of undecided points varies from run to run.

1.0's planted faults were not run in this run. They passed at efd60c6
(``11_release.rst``). Since then the checks that they plant into take
another release's files as make variables, and a trial of all ten from a
scratch configuration (``--only faults``) on the main tree passed after that
change.

Runs/signoff_report.txt has the lines, and runs/own_checks.txt the own
checks of both releases.

Frozen items and goals of the ECO
---------------------------------

From the ECO's whole sign-off in the run::

    PASS  frozen       7 of 7 items passed, 426 s
            note: placement: frozen.except allows 12 changes
            note: clock_tree: frozen.except allows 18 changes
    PASS  goals        6 of 6 items passed, 0 s

The figures were cells_added 105 (at most 142), cells_removed 12,
cells_resized 0, cells_moved 0 (at most 142) and nets_rerouted 185 (at most
202), with setup +47.4 ps, hold +13.1 ps, 119.12 mW, 1.573% drop, 431,120 um
of wire, and clock and port skew of 42.9 and 21.6 ps.

DRC windows
-----------

The DRC deck runs on 74 of the die's 368 windows of 10 um, drawn by the
seed. The ECO's new cells and rerouted nets touch 34 windows
(``scripts/eco_windows.py``, from the released and the ECO DEF). Besides the
default draw of the whole sign-off, ``signoff run
signoff/tavistock_eco1.toml --only drc --seed N`` on the same ECO layout
(the main tree's, with the same DEF) ran for seeds 1 to 5. Seeds 6 to 8 were also started, and each was stopped once its
first windows were cut, because they added none of the touched windows, so
those three count for nothing::

    $PYTHON_EXE scripts/eco_windows.py --start build/flow/final/tavistock.def \
        --final build/eco/final/tavistock.def build/signoff/tavistock_eco1 SEED1 ... SEED5
    eco windows: 105 changed cells and 173 changed nets touch 34 of 368 windows; the DRC runs checked 205, 30 of them touched
    ..##.#...#.#......#....
    ..#..#.......###....#..
    ....##.#.##..#####...##
    !....#...#..###.##..#..
    !.#####..#########..#.#
    !!EE########.######....
    EEEEEEE#####...###.....
    EEEEEEE#.##E#..###..#..
    EEEE##E############.#..
    #EEE##################.
    .EEE####.############..
    ..EE##..#####.#######..
    #....#...#...########..
    #.#.........####.###...
    .....#........##.###.#.
    ..#..##...#.#.#........
    FAIL: 4 touched windows were not checked: (0,10) (0,11) (0,12) (1,10)

Every run passed its deck. In the map, ``E`` is a touched window that was
checked, ``!`` one that was not, and ``#`` another window checked. The
seeds cover 30 of the 34 touched windows (205 of the die's 368 in all).
The four left are on the west edge, at y 95 to 123 um, where the six new
port buffers of ``desc_data[127:122]`` and the first part of their nets
lie. No draw of the six reached them, and the drawing was stopped there for
time: they are not checked, and the README lists them as open.
