Release run of commit 958c4df (anchor repair on all four levels)
================================================================

``make -k release`` on a clean checkout of commit 958c4df rebuilt all four
levels with the mended anchor store and the released pins, and judged them:
1.0 from synthesis to GDS with its views, the 1.1 ECO on 1.0's routed
database, the speed grade and the compact derivative each from synthesis
to GDS with its views; then the release bars in two lanes (1.0 then 1.1,
the speed grade then the compact derivative, each sign-off at 7 cores), the
own checks of all four levels beside them, and last ``make
check-release-shas``. The checkout stood beside the specification's limits,
so the lock was compared in every run. It started at 14:46:51 UTC on
2026-12-25 with an empty ``build/`` and an empty ``HOME``, the layouts at
``NUM_CORES=6``, and ended with exit 0 at 17:13:29, after 8,798 s (147
minutes). Sign-off was version 1.6d.

Times
-----

Read from the run's log and the report files' times:

.. list-table::
   :header-rows: 1

   * - part
     - to (UTC)
     - minutes
   * - the four layouts side by side, with the ECO after 1.0's, and views
     - 14:53
     - 6
   * - release bars of 1.0 (faults 2,818 s)
     - 16:05:37
     - 72
   * - release bars of the speed grade (faults 2,829 s)
     - 16:06:19
     - 72
   * - release bars of 1.1 (faults 2,060 s)
     - 17:12:27
     - 67
   * - release bars of the compact derivative (faults 2,216 s)
     - 17:13:13
     - 67
   * - ``check-release-shas``
     - 17:13:29
     - 0

The second lane's runs took about ten minutes longer than in the run of
commit 11ab4e5 (runs/23_release.rst), since eight DRC draws on the main
tree's 1.1 layout ran beside them at two threads each, three at a time.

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
grade's ten and the derivative's ten. The ``record`` check passed on every
level against the figures recorded on the main tree (runs/25_anchor_repair.rst).
``tb/pending`` held the locked ``*`` row alone, and ``--release`` did not
read it as open on any level. After the run the row was taken out, since
nothing stands under it.

Figures
-------

Every sign-off figure of the four runs (setup and hold slack, power, cell
area, wire length, cells at synthesis) equals the main tree's run on the
same DEF, and the own checks gave the same shares:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - speed grade
     - compact derivative
   * - DEF sha256
     - 9432ebc73846fdfa
     - be90b7a1523d06e3
     - 10318fe8a31e7aa5
     - 40966ea965a9ef39
   * - setup at SS, hold at FF
     - +30.8 ps, +15.8 ps
     - +30.8 ps, +15.8 ps
     - +16.7 ps, +13.0 ps
     - +75.2 ps, +15.8 ps
   * - power; drop VDD, VSS
     - 118.96 mW; 1.57%, 1.36%
     - 118.96 mW; 1.57%, 1.36%
     - 143.74 mW; 1.94%, 1.77%
     - 119.67 mW; 1.74%, 1.85%
   * - idle and quarter-load shares
     - 2.25%, 28.06%
     - 2.25%, 28.06%
     - 2.63%, 28.26%
     - 2.27%, 28.07%
   * - gated flops, SLVT
     - 99.56%, 0%
     - 99.56%, 0%
     - 99.56%, 12.45%
     - 99.56%, 0%

DRC draws on 1.1 beside the run
-------------------------------

The seeds that had covered 1.1's ECO windows on the earlier layout (14,
15, 16, 24, 25, 28, 777 and 1125) were run again on the main tree's 1.1
layout, which is this run's DEF: ``signoff run signoff/tavistock_eco1.toml
--only drc --seed N -j 2``, all eight ``PASS drc`` in 1,354 to 1,987 s.
With the default draw they cover 226 of the 368 windows. The new ECO
touches 41 windows (98 cells and 156 nets), and ``scripts/eco_windows.py``
gives::

    eco windows: 98 changed cells and 156 changed nets touch 41 of 368 windows; the DRC runs checked 226, 38 of them touched
    FAIL: 3 touched windows were not checked: (1,4) (1,11) (1,12)

An attempt to run the flow's deck on those three windows with
``scripts/drc_window.py`` called by hand failed before the deck ran (``FAIL:
the deck did not run``), so they stay unchecked. ``make
check-eco-undrawn-window`` and ``make check-compact-undrawn-windows`` passed
on the main tree's layouts (124 and 132 s): window (0,12) shows only rules
that its two neighbours show, on both.

DRC draws on the compact derivative after the run
-------------------------------------------------

On the main tree's derivative layout (this run's DEF), ``signoff run
signoff/tavistock_compact.toml --only drc --seed N`` passed for seeds 90
and 1 to 5 (at 4 threads, 608 to 682 s) and 6 (at 12 threads, 246 s).
Seed 90 draws the west-edge pin window (0,12). ``scripts/drc_windows.py``
over them and the default draw::

    covered 191 of 294 windows (65.0%), 21 x 14 windows of 9.66 x 9.66 um

which is 64.97%, a fraction of a window under the 65% that the design
review asks.

Not run here
------------

More DRC seeds on 1.0 and the speed grade, which ran on the earlier
layouts, were not repeated: each has its default draw alone (74 of 368
windows).
