Release run of commit 426a8db
=============================

``make -k release`` on a clean checkout of commit 426a8db rebuilt all three
levels and judged them: release 1.0 from synthesis to GDS with its views,
the 1.1 ECO on 1.0's routed database with its three rounds (the patch, the
hold repair and the hold floor of ``16_eco_hold_floor.rst``), and beside
them the speed grade from synthesis to GDS with its views; then the release
bars of 1.0 and, after it, of 1.1, the speed grade's whole sign-off with
its planted faults, the own checks of all three and last ``make
check-release-shas``. The checkout stood beside the specification's limits,
so the lock was compared in every run. It started at 08:02 UTC on
2026-12-24 with an empty ``build/`` and an empty ``HOME``, the layouts at
``NUM_CORES=6`` and each sign-off at 7 cores, and ended with exit 0 at
09:52, after 6,599 s (110 minutes).

Layouts
-------

``make check-release-shas`` passed on all three DEFs
(``releases.sha256``): 1.0 695659a920cb7e5e, 1.1 fb4313b49db84890 and the
speed grade ad6c40791b463175 (sha256). 1.0's and the speed grade's are
those of the release run of commit 148bff4 (``15_release_1_2.rst``); 1.1's
is the new ECO layout, the same as on the main tree. A copy of the sum file
with one digit of the grade's sum changed fails the check (``build/g1200/
flow/final/tavistock.def: FAILED``, exit 1 from ``sha256sum``).

Verdicts
--------

runs/signoff_report.txt has each check of the three runs, and
runs/own_checks.txt the own checks (both written by their scripts from this
run's reports and log)::

    signoff run signoff/tavistock.toml -j 7 --release --out build/signoff/release
    SIGNOFF PASS tavistock: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff run signoff/tavistock_eco1.toml -j 7 --release --out build/signoff/eco1_release
    SIGNOFF PASS tavistock_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/tavistock_1200.toml -j 7 --out build/signoff/g1200_release
    SIGNOFF OPEN tavistock_1200 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels
    python3 scripts/open_items.py build/signoff/g1200_release/report.json tb/pending signoff/pending
    PASS: open on exactly the listed rows
    make own-checks (1.0, 1.1, speed grade)
    7 passed, 0 failed   (each)

The planted faults were all caught: 1.0's ten in 2,214 s, 1.1's nine in
1,358 s and the speed grade's ten in 2,302 s.

Figures
-------

Every figure of 1.0 and of the speed grade in the runs' reports equals that
of the release run of commit 148bff4. 1.1's differ from it only by the hold
round: 106 cells added and 187 nets rerouted (105 and 185 before), 66,300
placed cells, cell area 10,541.35 um2 and 431,121.7 um of wire; setup
+47.4 ps at SS and hold +13.1 ps at FF (a port path, as before), power
119.12 mW. 1.1's views, built in the run, give +14.6 ps as the worst
internal hold at FF in both modes (+13.6 ps before).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - speed grade
   * - verdict
     - PASS, release bars
     - PASS, release bars
     - OPEN on its five tb/pending rows
   * - setup at SS, hold at FF (sign-off)
     - +47.4 ps, +13.3 ps
     - +47.4 ps, +13.1 ps
     - +16.6 ps, +14.4 ps
   * - internal hold at FF handed over (views)
     - +13.8 ps
     - +14.6 ps
     - +16.1 ps
   * - placed cells, cell area
     - 66,206, 10,527.6 um2
     - 66,300, 10,541.4 um2
     - 66,819, 10,559.3 um2
   * - power
     - 119.1 mW
     - 119.1 mW
     - 143.6 mW
   * - idle and quarter-load shares, gated flops, SLVT
     - 2.13%, 25.17%, 99.56%, 0%
     - 2.14%, 25.17%, 99.56%, 0%
     - 2.63%, 25.48%, 99.56%, 12.74%

DRC beside the run
------------------

While 1.1's release bars ran, three further draws of the speed grade's DRC
ran on the main tree's layout of the grade (the same DEF), each on 2
cores::

    signoff run signoff/tavistock_1200.toml --only drc --seed N -j 2 --out /var/cache/tavistock/drc_g1200/seedN

Seeds 1, 2 and 3 passed (1,496, 1,536 and 1,495 s). With the default draw
of the release run they cover 179 of the die's 368 windows (48.6%;
``scripts/drc_windows.py --die 226.638 151.74`` on the four run folders),
against 74 before.

After the release run, seeds 4 to 9 ran on the same layout, six at a time
on 2 cores each (14:34 to 15:04 UTC), with the same command. Each passed
(1,706 to 1,740 s). ``scripts/drc_windows.py`` on the ten run folders::

    g1200_release (default draw): 74 windows, 74 not covered before
    seed1: 74 windows, 46 not covered before
    seed2: 74 windows, 37 not covered before
    seed3: 74 windows, 22 not covered before
    seed4: 74 windows, 16 not covered before
    seed5: 74 windows, 15 not covered before
    seed6: 74 windows, 7 not covered before
    seed7: 74 windows, 6 not covered before
    seed8: 74 windows, 11 not covered before
    seed9: 74 windows, 5 not covered before
    covered 239 of 368 windows (64.9%), 23 x 16 windows of 9.85 x 9.48 um
    #.##.#...#.###.#.##....
    ..#..#....#.#####...#..
    #...#..#.##.######..#.#
    .....#...##.######..#..
    .#################..#.#
    .##################.#..
    .############..###..#..
    ##################..#..
    ###################.##.
    ###################.##.
    .#####...###.#########.
    #.####...#############.
    #....#...##.#########..
    #....#...##.####.#####.
    ..#..#...#..####.###.#.
    ..##.##...#.###...#....

Each further seed adds fewer new windows, since the draw favours windows
with cells. Of the 129 windows never drawn, 75 lie more than half over the
ten SRAM macros (placements from the grade's DEF, sizes from their LEFs),
which the deck sees as black boxes, 28 more lie on the die's edge, and 26
are other core windows.

``make signoff`` on a clean checkout
------------------------------------

After the release run, ``make -k signoff`` ran on a second clean checkout
of commit 426a8db (empty ``build/``, lock compared), from 10:01:58 to
11:29:26 UTC on 2026-12-24 (5,248 s), with exit 0. It rebuilt the three
layouts and ran each level's whole sign-off at 10 cores, one at a time,
with the own checks of each level beside the next level's sign-off::

    signoff run signoff/tavistock.toml -j 10
    SIGNOFF PASS tavistock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tavistock_eco1.toml -j 10
    SIGNOFF PASS tavistock_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/tavistock_1200.toml -j 10
    SIGNOFF OPEN tavistock_1200 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels
    python3 scripts/open_items.py .../tavistock_1200/report.json tb/pending signoff/pending
    PASS: open on exactly the listed rows
    make own-checks (1.0, 1.1, speed grade)
    7 passed, 0 failed   (each)

The three DEFs came out as ``releases.sha256`` names them (695659a920cb7e5e,
fb4313b49db84890, ad6c40791b463175), and the sign-off figures equal the
release run's: setup +47.4 ps on 1.0 and 1.1 and +16.6 ps on the speed
grade (SS), hold +13.3, +13.1 and +14.4 ps (FF), power 119.12, 119.12 and
143.64 mW. The speed grade's ten planted faults ran in its whole sign-off
and were all caught.
