Anchor store repair and quarter load on all four levels
=======================================================

Two faults reached every release. The anchor store placed each word at the
MB position that ``GEOMETRY`` gave when the word arrived, and read it at
the position that the geometry gave when the MB started, so a ``GEOMETRY``
write made while idle with words stored ahead made later MBs read other
MBs' words. The ``quarter`` run released a descriptor every 512 cycles, 22%
of the workload's rate of one MB every 114 cycles, so the quarter-load
share was measured at 22% of full load. This record covers the fixes, the
four layouts and their sign-off on the main tree, on 2026-12-25 with
sign-off 1.6d. The clean-checkout release run that followed is
runs/26_release.rst.

The fixes
---------

``anchor_store`` now writes each pair's words to addresses 0 up in the
order they arrive, keeps the address of each macro's last word, and reads
the pairs in the same order, so read ``n`` returns word ``n`` (commit
b5b53c5). Rows still end by the geometry in force when a word arrives, which
now only decides how the words group into pairs. ``direct_mv`` no longer
passes the MB position to the store. The ``quarter`` run releases a
descriptor every 456 cycles, four full-load periods (commit 2cd950c).

The test is a last part of the ``direct`` run, since sign-off takes at most
twelve bench runs (a thirteenth run, tried first, failed its ``design``
check: ``bench/runs: 13 runs (at most 12)``). After memory BIST it writes
``GEOMETRY`` to 7 x 1, sends one field with the anchor words of two more
stored behind it, waits for idle and writes 4 x 1, then sends four fields;
after another BIST it does the same from 4 x 1 to 6 x 1 with two fields.
Every packet is checked.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``direct`` run
   * - before the fix (commit 4a83727)
     - FAIL, 20 errors from packet 75, the second field at 4 x 1, beats 0
       to 3 (``packet 75 beat 0: got 0000000000a1c2e5, expected
       0000000000a07b28``); the widening part alone, in a probe case, fails
       from packet 8, the fifth MB at 6 x 1 (``packet 8 beat 3: got
       0000000000000000``)
   * - with the fix
     - PASS, and the other eleven runs pass

``signoff run signoff/tavistock.toml --only lock,design,bench,mutants,coverage``
then passed: bench 16 of 16 items, coverage 99.85% of lines and 99.52% of
branches, mutants 28 of 30 and 19 of 20 caught, with the same survivors as
before (4, 9 and 94).

Layouts
-------

All four levels were laid out again at ``NUM_CORES=6``; each level's flow
takes about five minutes.

1. The first run stopped at the tree stage's port check on 1.0 and the
   compact derivative. Timing repair after the tree had taken out the port
   buffers of some outputs and of ``scan_en``::

       Error: cts.tcl, 90 cts: ports without a buffer of their own: res_data[61], res_data[63], scan_en, scan_in[15]
       Error: cts.tcl, 90 cts: ports without a buffer of their own: res_data[52], res_data[53], res_data[57], res_data[59], res_data[63], scan_en

   The speed grade already kept its port buffers out of repair
   (``FLOW_KEEP_PORT_BUFFERS``); that setting moved to the common settings.
2. With it, both levels still stopped, now on ``scan_en`` alone: repair
   had driven the port's net through an inverter in front of the kept
   buffer (``cts: scan_en meets rebuffer8769 (INVx8_ASAP7_75t_L)``). The
   port nets are now kept as well, and the check names what each unbuffered
   port meets (commit 5c8a56c). All four layouts then completed.
3. On those layouts 1.0's whole sign-off passed (28 checks), but the speed
   grade's ``frozen`` failed: 1.0 had placed its own pins
   (``flow/pins.tcl``), so 628 pins moved and 518 changed order against
   the released abstract that the grade copies (``fail pins: 628 changes:
   anc_data[0] (was M4 0.0 47.904 ..., is M4 0.0 52.224 ...)``). The ECO's
   ``frozen`` failed too, since its allowed sweep named the twelve cells of
   the old synthesis. Every level now places its pins from the released
   list (``flow/pins_released.tcl``, the grade's former
   ``flow/pins_1200.tcl``), and the ECO's configuration names the twelve
   cells under their new names (commit 9f16e99). 1.0 and the ECO were laid
   out again; the grade's and the derivative's DEFs came out identical to
   the runs before (sha256 10318fe8a31e7aa5 and 40966ea965a9ef39).

Global route ended with no gcell edge short of tracks on any level (1.0
one edge, the grade one and the derivative two over their derated
capacity), and the router left no violation.

Sign-off on the main tree
-------------------------

Each level ran ``signoff run CONFIG --record`` on the layouts of commit
9f16e99, three side by side at 5, 5 and 4 cores (the grade's earlier, at
7)::

    SIGNOFF PASS tavistock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tavistock_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tavistock_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

The speed grade's whole run had been made on its unchanged DEF before 1.0
took the released pins, and failed only ``frozen`` then; ``signoff run
signoff/tavistock_1200.toml --only frozen`` against the new 1.0 gave
``PASS frozen 4 of 4 items passed``. The figures were recorded in
runs/signoff.csv (commit 958c4df). The own checks passed 7 of 7 on each
level.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 before (commit 11ab4e5)
     - 1.0 now
     - 1.2 now
     - 1.3 before
     - 1.3 now
   * - setup at SS, hold at FF
     - +47.4, +13.3 ps
     - +30.8, +15.8 ps
     - +16.7, +13.0 ps
     - +45.3, +13.7 ps
     - +75.2, +15.8 ps
   * - cells at synthesis, after layout
     - 51,857, 66,206
     - 51,342, 65,524
     - 53,138, 66,811
     - 51,928, 63,227
     - 51,509, 64,123
   * - cell area
     - 10,528 um2
     - 10,461 um2
     - 10,557 um2
     - 10,316 um2
     - 10,421 um2
   * - hold buffers (``make area-classes``)
     - 8,590
     - 7,772
     - 7,304
     - 5,344
     - 5,691
   * - power, drop VDD / VSS
     - 119.1 mW, 1.57 / 1.20%
     - 119.0 mW, 1.57 / 1.36%
     - 143.7 mW, 1.94 / 1.77%
     - 119.4 mW, 1.63 / 1.64%
     - 119.7 mW, 1.74 / 1.85%
   * - idle, quarter-load share
     - 2.1%, 25.2% (at 512 cycles)
     - 2.2%, 28.1%
     - 2.6%, 28.3%
     - 2.2%, 25.2% (at 512 cycles)
     - 2.3%, 28.1%
   * - longest window read net
     - 85.5 um
     - 71.5 um
     - 70.9 um
     - 92.3 um
     - 75.0 um

1.1 follows 1.0 (+30.8 / +15.8 ps, 119.0 mW); its ECO added 98 cells,
moved none and rerouted 168 nets (sign-off's goals, at most 142, 142 and
202). The final netlists' register words that the ``rtl`` check leaves to
random cycles were proved by ``make equivalence-final`` on 1.0 and
``eco-equivalence-final`` on 1.1, and by ``g1200-equivalence-final`` and
``compact-equivalence-final``, in 48 to 50 s each; the observed words hold
every point that each level's rtl check left (165, 163, 166 and 164).
The survivors are those of the earlier draws, and the unbounded proof of
survivor 9 passed again on 1.0's RTL (``make prove-survivor-9``, 967 s) and
on 1.1's (``make prove-survivor-9-eco``, 789 s): ``PASS: vcost of mv_cost is
the same under mutant 9 in every cycle after reset``.

CI on a clean clone of the recorded commit then stopped in all three flow
lanes: the placed views' copy without the scan outputs destroys those
ports, and their nets were now kept out of repair (``[ERROR ODB-0374]
Attempt to destroy bterm on dont_touch net scan_out[0]``). The script now
releases each net first; the database is not saved, so no layout changed
(commit 05477d4), and CI passed in 404 s.

What was not run
----------------

- Sign-off's DRC ran only its default draw on these layouts (74 of 368
  windows, 59 of 294 on the derivative). The more seeds drawn on the
  earlier layouts, and ``scripts/eco_windows.py`` over them, were not
  repeated.
