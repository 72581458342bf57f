Release run of commit 11ab4e5 (release 1.3)
============================================

``make -k release`` on a clean checkout of commit 11ab4e5 rebuilt all four
levels and judged them: release 1.0 from synthesis to GDS with its views,
the 1.1 ECO on 1.0's routed database with its three rounds, the speed grade
and the compact derivative each from synthesis to GDS with its views; then
the release bars in two lanes (1.0 then 1.1 in one, the speed grade then
the compact derivative in the other, each sign-off at 7 cores), the own
checks of all four levels beside them, and last ``make
check-release-shas``. The checkout stood beside the specification's
limits, so the lock was compared in every run. It started at 01:24:17 UTC
on 2026-12-25 with an empty ``build/`` and an empty ``HOME``, the layouts
at ``NUM_CORES=6``, and ended with exit 0 at 03:41:04, after 8,207 s
(137 minutes).

Times
-----

Read from the stamps, report files and log of the run:

.. list-table::
   :header-rows: 1

   * - part
     - from, to (UTC)
     - minutes
   * - the four layouts side by side, with the ECO after 1.0's
     - 01:24:17 to 01:30:10
     - 6
   * - release bars of 1.0 (faults 2,731 s)
     - 01:30:57 to 02:42:36
     - 72
   * - release bars of the speed grade (faults 2,710 s)
     - 01:30:57 to 02:42:57
     - 72
   * - release bars of 1.1 (faults 1,866 s)
     - 02:43:13 to 03:40:33
     - 57
   * - release bars of the compact derivative (faults 2,012 s)
     - 02:43 to 03:40:50
     - 58
   * - ``check-release-shas``
     - 03:40:50 to 03:41:04
     - 0

The work order had expected the 165 minutes of the three-level run
(runs/20_release.rst) plus about 95 minutes. This run's layouts took 6
minutes against that run's 29 (each stage's time is in the flow's logs in
the run's build folder; the synthesis, floorplan, placement, tree and
routing stages of each level took 3 to 4 minutes in all), and the planted
faults took 1,866 to 2,731 s against 1,878 to 3,431 s. Running the
derivative's bars in the second lane, after the speed grade's, kept the
fourth level to the length of the first lane.

Verdicts
--------

runs/signoff_report.txt has each check of the four runs, and
runs/own_checks.txt the own checks (both written by their scripts from this
run's reports and log)::

    signoff run signoff/tavistock.toml -j 7 --release --out build/signoff/release
    SIGNOFF PASS tavistock: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff run signoff/tavistock_1200.toml -j 7 --release --out build/signoff/g1200_release
    SIGNOFF PASS tavistock_1200: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/tavistock_eco1.toml -j 7 --release --out build/signoff/eco1_release
    SIGNOFF PASS tavistock_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/tavistock_compact.toml -j 7 --release --out build/signoff/compact_release
    SIGNOFF PASS tavistock_compact: 31 passed; not applicable: antenna, rebuilt, levels
    make own-checks (1.0, 1.1, speed grade, compact derivative)
    7 passed, 0 failed   (each)
    make check-release-shas
    build/flow/final/tavistock.def: OK
    build/eco/final/tavistock.def: OK
    build/g1200/flow/final/tavistock.def: OK
    build/compact/flow/final/tavistock.def: OK

The planted faults were all caught: 1.0's ten, 1.1's nine, the speed
grade's ten and the derivative's ten. The derivative's ``goals`` check
passed its three items, the die area of 27,450.6 um2 against at most
27,500 among them, so the derivative is not held open at release.
``tb/pending`` held two rows: the locked ``*`` row and ``eco_windows``,
1.1's DRC window (0,12) that the sampled check never draws. The latter's
key names no level, so sign-off takes it as the project's own, and
``--release`` did not read it as open on any level.

With all four levels passed, nothing stood under the ``*`` row any more,
and it was taken out of ``tb/pending`` after the run. ``signoff lock`` and
``signoff run ... --only lock`` on each of the four configurations passed
without it (``pending: 0 pending rows are not on the locked list``).

Layouts
-------

All four DEFs are those that ``releases.sha256`` names: 1.0
695659a920cb7e5e, 1.1 fb4313b49db84890, the speed grade ad6c40791b463175
and the compact derivative dd656629431b5b3a (sha256). The derivative's DEF
is the one of its main-tree sign-off (runs/22_compact_signoff.rst).

Figures
-------

From each level's report in this run, and the own checks' log:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - speed grade
     - compact derivative
   * - verdict
     - PASS, release bars
     - PASS, release bars
     - PASS, release bars
     - PASS, release bars
   * - die area
     - 34,390.1 um2
     - 34,390.1 um2
     - 34,390.1 um2
     - 27,450.6 um2
   * - setup at SS, hold at FF (sign-off)
     - +47.4 ps, +13.3 ps
     - +47.4 ps, +13.1 ps
     - +16.6 ps, +14.4 ps
     - +45.3 ps, +13.7 ps
   * - placed cells, cell area, wire
     - 66,206, 10,527.6 um2, 429,320 um
     - 66,300, 10,541.4 um2, 431,122 um
     - 66,819, 10,559.3 um2, 455,616 um
     - 63,227, 10,315.6 um2, 426,867 um
   * - power; drop VDD, VSS
     - 119.12 mW; 1.57%, 1.20%
     - 119.12 mW; 1.57%, 1.20%
     - 143.71 mW; 1.89%, 1.75%
     - 119.38 mW; 1.63%, 1.64%
   * - idle and quarter-load shares, gated flops, SLVT
     - 2.13%, 25.17%, 99.56%, 0%
     - 2.14%, 25.17%, 99.56%, 0%
     - 2.63%, 25.47%, 99.56%, 12.74%
     - 2.15%, 25.19%, 99.56%, 0%
   * - coverage (lines, branches)
     - 99.85%, 99.51%
     - 99.85%, 99.51%
     - 99.85%, 99.51%
     - 99.85%, 99.51%
   * - mutants caught (whole draw, control)
     - 93.3%, 95.0%
     - 93.3%, 90.0%
     - 93.3%, 90.0%
     - 93.3%, 90.0%

Every figure of 1.0, 1.1 and the speed grade equals that of the release run
of commit 04853d9, and every figure of the derivative that of its main-tree
sign-off.

1.1's DRC window tried again
----------------------------

With the same sign-off version (1.6d), ``signoff run
signoff/tavistock_eco1.toml --only drc --seed 777 -j 3`` on the main tree's
1.1 layout (the same DEF) ran from 02:23 to 02:42 UTC beside the release
run: ``PASS drc``, 74 of the die's 368 windows drawn. ``scripts/eco_windows.py``
with 1.0's DEF as start still fails on 23 touched windows that this one draw
left out, (0,12) among them, so window (0,12) had been missed in 161 draws.
runs/24_drc_windows.rst has the draws that followed, in which seed 1125
drew it.

Not run here
------------

The compact derivative's DRC seeds and undrawn-window stand-in
(runs/22_compact_signoff.rst), the views' own figures, ``make read-wires``
and ``make area-classes`` are not part of ``make release`` and were not run
again; their figures stand from the main-tree runs, on the same DEFs.
