Release run of commit 04853d9 (release 1.2)
===========================================

``make -k release`` on a clean checkout of commit 04853d9 rebuilt all three
levels and judged them: release 1.0 from synthesis to GDS with its views,
the 1.1 ECO on 1.0's routed database with its three rounds, and beside
them the speed grade from synthesis to GDS with its views; then the release
bars of 1.0 and, after it, of 1.1, beside them the speed grade's release
bars, the own checks of all three, and last ``make check-release-shas``.
The checkout stood beside the specification's limits, so the lock was
compared in every run; the lock leaves out the bench and the 1.1 bench
patch for this release only. It started at 16:37:47 UTC on 2026-12-24 with
an empty ``build/`` and an empty ``HOME``, the layouts at ``NUM_CORES=6``
and each sign-off at 7 cores, and ended with exit 0 at 19:22:39, after
9,892 s (165 minutes). The layouts took 29 minutes; the release bars of
1.0 and the speed grade ran side by side for 97 minutes, most of it in the
planted faults (3,421 and 3,431 s, against 2,214 and 2,302 s in the
release run of commit 426a8db, runs/17_release.rst), then 1.1's for
66 minutes.

Verdicts
--------

runs/signoff_report.txt has each check of the three runs, and
runs/own_checks.txt the own checks (both written by their scripts from this
run's reports and log)::

    signoff run signoff/tavistock.toml -j 7 --release --out build/signoff/release
    SIGNOFF PASS tavistock: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff run signoff/tavistock_1200.toml -j 7 --release --out build/signoff/g1200_release
    SIGNOFF PASS tavistock_1200: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/tavistock_eco1.toml -j 7 --release --out build/signoff/eco1_release
    SIGNOFF PASS tavistock_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    make own-checks (1.0, 1.1, speed grade)
    7 passed, 0 failed   (each)
    make check-release-shas
    build/flow/final/tavistock.def: OK
    build/eco/final/tavistock.def: OK
    build/g1200/flow/final/tavistock.def: OK

The planted faults were all caught: 1.0's ten in 3,421 s, 1.1's nine in
1,878 s and the speed grade's ten in 3,431 s. ``tb/pending`` held one row
besides the locked one: ``eco_windows``, the ECO's DRC window (0,12) that
the sampled check never draws. Its key names no level, so sign-off takes
it as the project's own, and ``--release`` on 1.1 did not read it as open.
The window stays open; ``make check-eco-undrawn-window`` stands in for it.

Layouts
-------

All three DEFs are those that ``releases.sha256`` names: 1.0
695659a920cb7e5e, 1.1 fb4313b49db84890 and the speed grade
ad6c40791b463175 (sha256), the same as in the release run of commit
426a8db. The bench is not read by any layout. The views' reports of 1.1
and of the speed grade are byte-identical to those on the main tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - speed grade
   * - verdict
     - PASS, release bars
     - PASS, release bars
     - PASS, release bars
   * - setup at SS, hold at FF (sign-off)
     - +47.4 ps, +13.3 ps
     - +47.4 ps, +13.1 ps
     - +16.6 ps, +14.4 ps
   * - internal hold at FF handed over (views)
     - +13.8 ps
     - +14.6 ps
     - +16.1 ps
   * - cell area, wire
     - 10,527.6 um2, 429,320 um
     - 10,541.4 um2, 431,122 um
     - 10,559.3 um2, 455,616 um
   * - power; drop VDD, VSS
     - 119.12 mW; 1.57%, 1.20%
     - 119.12 mW; 1.57%, 1.20%
     - 143.71 mW; 1.89%, 1.75%
   * - idle and quarter-load shares, gated flops, SLVT
     - 2.13%, 25.17%, 99.56%, 0%
     - 2.14%, 25.17%, 99.56%, 0%
     - 2.63%, 25.47%, 99.56%, 12.74%
   * - coverage (lines, branches)
     - 99.85%, 99.51%
     - 99.85%, 99.51%
     - 99.85%, 99.51%
   * - mutants caught (whole draw, control)
     - 93.3%, 95.0%
     - 93.3%, 90.0%
     - 93.3%, 90.0%

The speed grade's figures that come from the bench moved with its clock
from 834 to 833.3 ps: power 143.64 to 143.71 mW, quarter-load share 25.48
to 25.47%, and the workload window 12,841.5 to 24,250.6 ns before and
12,831.6 to 24,231.1 ns after. runs/signoff.csv has the new values
(``record`` passed against the old ones, which lie within 2%).

CI
--

``.ci/run`` on a clean clone of commit 187df68 (``env -i``, empty
``HOME``), whose flow, constraints, RTL and bench are those of 04853d9,
ended with exit 0 in 1,091 s; the speed grade's ``--only
lock,design,bench`` now passes with no pending row.
