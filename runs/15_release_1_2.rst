Release run of 1.2
==================

``make -k release`` on a clean checkout of commit 148bff4 rebuilt all three
levels and judged them: release 1.0 from synthesis to GDS with its views,
the 1.1 ECO on 1.0's routed database, and beside them the speed grade from
synthesis to GDS with its views; then the release bars of 1.0 and, after
it, of 1.1, the speed grade's whole sign-off with its planted faults, and
the own checks of all three. The checkout stood beside the specification's
limits, so the lock was compared in every run. It started at 04:16 UTC on
2026-12-24 with an empty ``build/`` and an empty ``HOME``, the layouts at
``NUM_CORES=6`` and each sign-off at 7 cores, and ended with exit 0 after
9,084 s (151 minutes).

Layouts
-------

All three DEFs came out as on the main tree: 1.0 695659a920cb7e5e, 1.1
51c083c39f51bea4 and the speed grade ad6c40791b463175 (sha256).

Verdicts
--------

runs/signoff_report.txt has each check of the three runs, and
runs/own_checks.txt the own checks::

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

The planted faults were all caught: 1.0's ten in 3,179 s, 1.1's nine in
1,761 s and the speed grade's ten in 3,232 s. This settles 1.1's faults,
which no earlier run of the project had finished.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - speed grade
   * - setup at SS, hold at FF
     - +47.4 ps, +13.3 ps
     - +47.4 ps, +13.1 ps
     - +16.6 ps, +14.4 ps
   * - cells, cell area
     - 66,206, 10,527.6 um2
     - 66,299, 10,541.3 um2
     - 66,819, 10,559.3 um2
   * - power, VDD drop
     - 119.12 mW, 1.573%
     - 119.12 mW, 1.573%
     - 143.64 mW, 1.887%
   * - clock skew, port registers from their mean
     - 42.8, 21.6 ps
     - 42.9, 21.6 ps
     - 30.0, 11.5 ps
   * - wire
     - 429,320 um
     - 431,120 um
     - 455,616 um
   * - idle, quarter load, gated flops, SLVT
     - 2.13%, 25.17%, 99.56%, 0%
     - 2.14%, 25.17%, 99.56%, 0%
     - 2.63%, 25.48%, 99.56%, 12.74%

The speed grade's figures equal those of its whole sign-off on the main
tree (runs/14_speed_grade.rst), and its ``record`` check compared them
with runs/signoff.csv.

What the run did not cover
--------------------------

The speed grade is not signed off: its five bench rows stay open on the
locked bench's 834 ps clock, so its coverage and mutants did not run. The
release bars were not applied to it, since they allow no open item. DRC
ran on each level's default draw only; the ECO's other draws are in
runs/14_speed_grade.rst. CI was not part of this run.
