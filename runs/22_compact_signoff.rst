Compact derivative: sign-off, release bars and DRC draws
========================================================

Layout C of ``21_compact_layout.rst`` (DEF sha256 dd656629431b5b3a, the
flow of commit 3e5dd92 on the main tree) went through the derivative's
whole sign-off three times on 2026-12-24 and 25, one run at a time, each
with ``-j 10``, and its own checks beside the first.

First whole run
---------------

``signoff run signoff/tavistock_compact.toml -j 10`` (21:47 to 22:30 UTC,
the planted faults 1,450 s of it after the other checks) passed every
check but one::

    PASS  faults       10 of 10 items passed, 1450 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tavistock_compact: run once with --record, and commit it
    SIGNOFF FAIL tavistock_compact (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

A first try to write the record inside the release-bar run stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the record had a run of its own.

Record run
----------

``signoff run signoff/tavistock_compact.toml -j 10 --record`` wrote the
derivative's 25 figures to runs/signoff.csv (commit 3c5b2c8)::

    figures: ... die_area_um2=27451 core_area_um2=26725 cell_area_um2=10316 wire_length_um=4.2687e+05
             power_mw=119.38 period_ns=1 setup_slack_ns=0.045263 hold_slack_ns=0.013698 ...
             throughput_budget_ratio=0.89062 latency_budget_ratio=0.9125
    SIGNOFF PASS tavistock_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

Coverage is 99.85% of lines and 99.51% of branches, and the mutants are
caught 28 of 30 in the whole draw (93.3%, with 2 proved equivalent) and
18 of 20 in the control draw (90%). The four survivors (4, 9, 94 and 99)
are 1.1's, in files that the derivative takes from 1.1 byte for byte, and
the release notes give what covers each. The ten planted faults (two on the scan
chains, one on each other own check, the floorplan and the views) were
each caught on the derivative's files. ``frozen`` holds its ports and each edge's pin order to
1.0's final DEF, and ``goals`` its die at 27,451 um2 against 27,500.

Own checks
----------

``make compact-own-checks`` passed 7 of 7 (``build/compact/checks``)::

    check-power        PASS   632 s  FIGURE idle_share_pct 2.15 FIGURE quarter_share_pct 25.19
    check-gated-flops  PASS     2 s  FIGURE gated_flops_pct 99.56
    check-slvt         PASS    29 s  FIGURE slvt_share_pct 0.00
    check-xcheck       PASS     3 s
    check-scan         PASS     7 s
    check-mbist        PASS    10 s
    check-enables      PASS     7 s  FIGURE window_mbs 120 ...

``make compact-equivalence-final`` proved the final netlist equal to the
RTL in 69 s on six threads, with the 23 register words of the other levels
(354 bits) brought out as ports. They hold all 162 points that the rtl
check of the first whole run left to random cycles (140 compensation
product bits, 10 of ``u_direct.fwd_x``, 9 of ``fwd_y``, 3 of the first
mode cost).

Release bars
------------

``signoff run signoff/tavistock_compact.toml -j 10 --release --out
build/signoff/compact_release``, at commit 3c5b2c8 with the record
committed, ran from 23:26 on 2026-12-24 to 00:14 UTC on 2026-12-25 and passed every check with the
release bars (runs/signoff_compact_release.txt)::

    PASS  frozen       2 of 2 items passed, 237 s
    PASS  ir           2 of 2 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1011 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 1689 s
    PASS  record       27 of 27 items passed, 0 s

    SIGNOFF PASS tavistock_compact: 31 passed; not applicable: antenna, rebuilt, levels

The planted faults took 1,689 s of the 48 minutes, after the other checks'
1,202 s.

DRC draws
---------

The derivative's die has 21 x 14 = 294 windows, and each sign-off run
draws 59 of them. The default draw (the first whole run) and seeds 1 to 8
(``signoff run signoff/tavistock_compact.toml --only drc --seed N -j 2``,
two at a time, about 21 minutes each) all passed. They cover 200 of the
294 windows (68.0%), more than 1.2's share (239 of 368, 65%). The windows
over the pins and their port buffers are the west column's rows 1 to 13,
the east column's rows 3 and 4 and the north row's columns 12 to 15. All
of them were drawn but (0,1) and (0,12) on the west edge.

Seeds 9 to 26 were then read from their window files as soon as sign-off
wrote them, and each was stopped unless it drew one of the two. Seed 24
drew (0,1) and ran to the end (``PASS drc``, 1,094 s); the others were
stopped. With seed 24, ``scripts/drc_windows.py`` on the ten finished draws
gives::

    covered 205 of 294 windows (69.7%), 21 x 14 windows of 9.66 x 9.66 um
    ###.##.#.##.#####...#
    .##.##...##.####.....
    ####.#...#.#####....#
    ###.##...#..#####....
    #################....
    #################.#..
    ################..#..
    #################.#..
    ##########.######.#..
    #.####.##############
    ###..#...##.#########
    ###......##.##.######
    ###.##.......#######.
    ..#.###...#.###.####.

Window (0,12), at the west edge from y = 115.9 to 125.6 um, was drawn by
none of the 27 draws. The project's stand-in, ``make
check-compact-undrawn-windows``, runs the flow's deck on it against two
checked neighbours (``scripts/drc_window.py``, the script behind 1.1's
stand-in, which fails on a planted M3 fault), and it passes::

    window (0,12): V2.M3.AUX.2 64, V4.M5.AUX.2 128, V5.M6.AUX.2 15, V6.M7.AUX.2 84, V7.M8.AUX.2 749
    PASS: window (0,12) shows only rules that the reference windows show

The same run also passed window (0,1) against (0,2) and (0,3), before
seed 24 drew it.

The ECO's undrawn window
------------------------

1.1's window (0,12) was tried again with sign-off 1.6d on its layout (DEF
sha256 fb4313b49db84890): seeds 401 to 441, each read from its window
files in the same way. None drew it, so 160 draws in all have missed it,
and the row in ``tb/pending`` stays with its count brought up to date.

CI
--

``bash .ci/run`` on a clean clone of commit 3e5dd92, with only ``PATH`` in
the environment and an empty ``HOME``, ran its four lanes side by side and
passed in 383 s. The compact lane's floorplan check read 67.9% at the
floorplan and 68.9% after placement, and its placement DEF equals the main
tree's (sha256 8b2b0660b2d509f1).
