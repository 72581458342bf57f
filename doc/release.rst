Tavistock-MD release notes
==========================

Release 1.2
-----------

Release 1.2 is the speed grade 1200: the function of 1.1, unchanged in
ports, registers and cycles, laid out anew for ``clk`` at 833.3 ps
(1.2 GHz). It serves about 38 channels of 1080i at 60 fields/s against
about 32 for 1.0 and 1.1. It is the layout of commit 148bff4 (DEF sha256
ad6c40791b463175), in 1.0's die and with every pin where 1.0 has it, so
it fits 1.0's place in a chip floorplan. Its timing models are new, and
its clock arrives about 100 ps earlier than 1.0's, so a chip balances its
clock tree again when it changes grade (the integration notes give the
figures).

``make release`` on a clean checkout of that commit rebuilt 1.0, the 1.1
ECO and the speed grade (runs/15_release_1_2.rst). The grade's whole
sign-off gave ``SIGNOFF OPEN tavistock_1200: 27 passed; open: bench,
coverage, mutants, gatesim``, open on exactly its pending rows, with its ten
planted faults caught, and its own checks passed 7 of 7. The same run gave
``SIGNOFF PASS`` with the release bars for 1.0 (30 checks, ten faults) and
1.1 (31 checks, nine faults), which settles 1.1's faults. Setup at SS is +16.6 ps and hold at FF +14.4 ps
in both modes, the SLVT share is 12.7%, sign-off's power is 143.6 mW with
1.89% of static drop on VDD, and idle and quarter load take 2.6% and 25.5%
of full load. The grade is not signed off, because the locked bench draws
``clk`` at 834 ps for a period of 833.3 ps and its register run then misses
its edges, which fails the bench, the gate-level register runs, coverage
and mutants. The same RTL passes every bench run at 0.834 ns. These five
rows stand in ``tb/pending``.

``make release`` on a clean checkout of commit 426a8db, which adds the
hold round to 1.1's ECO, rebuilt the speed grade byte-identical and gave
the same verdicts and figures for it, the release bars of 1.0 and of 1.1's
new layout with all their faults caught, and checked all three DEFs
against ``releases.sha256`` (runs/17_release.rst). Its DRC has since run
on seeds 1 to 9 besides the default draw, 239 of the die's 368 windows,
all passing.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - clock
     - 1.0 GHz
     - 1.2 GHz
   * - cells after layout
     - 66,300
     - 66,819
   * - cell area
     - 10,541 um2
     - 10,559 um2
   * - setup at SS, hold at FF
     - +47.4 ps, +13.1 ps
     - +16.6 ps, +14.4 ps
   * - internal hold at FF (views report)
     - +14.6 ps
     - +16.1 ps
   * - SLVT share
     - 0%
     - 12.7%
   * - power, static drop on VDD
     - 119.1 mW, 1.57%
     - 143.6 mW, 1.89%
   * - idle and quarter-load shares, gated flops
     - 2.1%, 25.2%, 99.6%
     - 2.6%, 25.5%, 99.6%
   * - scan
     - 16 chains of 822 to 829 flops
     - 16 chains of 823 or 824 flops

Release 1.1
-----------

Release 1.1 returns each descriptor's channel with its result: descriptor
bits [127:122] (reserved in 1.0) are the channel, and result beat 3 bits
[51:46] return it. Nothing else changes at the ports or registers. It is
made as an ECO on the routed database of 1.0 and not as a new layout. It
is now the layout of commit 426a8db (DEF sha256 fb4313b49db84890); it was
first the layout of commit b98cff5 (DEF sha256 51c083c39f51bea4).

The layout of commit 426a8db adds a third round to the ECO stage
(``eco/floor.tcl``). The ECO's wiring couples to released clock nets, which
made one scan hop's capture clock arrive 0.21 ps later, so the internal
hold that 1.1 handed over was +13.6 ps against 1.0's +13.8 ps. The round
puts a delay buffer before every register input under 1.0's figure (one
input) and reroutes only the two split nets (runs/16_eco_hold_floor.rst).
Ports, pins, timing arcs and function are unchanged; the netlist, SPEF,
GDS and timing models are new. ``make release`` on a clean checkout of
commit 426a8db built it and signed it off (runs/17_release.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 of b98cff5
     - 1.1 of 426a8db
   * - DEF sha256
     - 51c083c39f51bea4
     - fb4313b49db84890
   * - cells after layout; added by the ECO; nets rerouted
     - 66,299; 105; 185
     - 66,300; 106; 187
   * - setup at SS, hold at FF (sign-off)
     - +47.4 ps, +13.1 ps
     - +47.4 ps, +13.1 ps
   * - internal hold at FF (views report)
     - +13.6 ps
     - +14.6 ps
   * - power, static drop on VDD
     - 119.1 mW, 1.57%
     - 119.1 mW, 1.57%

The first layout of 1.1 is described below as it was released. ``make release`` on a clean checkout of that
commit rebuilt 1.0 from synthesis to GDS, built the ECO on its routed
database, and ran the sign-off, the own checks and the release bars on
both (runs/13_release_1_1.rst).

Its whole sign-off of 1.0 gave ``SIGNOFF PASS tavistock: 29 passed`` with the lock
compared, and the own checks 7 of 7; 1.0's DEF came out byte-identical. The
ECO's whole sign-off gave ``SIGNOFF PASS tavistock_eco1: 30 passed`` with the
lock, the frozen items and the goals, and its own checks 7 of 7 on the
patched bench. The release bars of 1.0 passed every item up to the planted
faults and were stopped there for time; 1.0's ten faults were last run at
efd60c6. The ECO's release bars were run on the same build after commit
fead8be, which changes only the recipe of one planted fault (the first
version patched the ECO's source copy, which the fault's own synthesis made
again, so the check passed on the damaged copy): every item up to the planted faults passed, and the nine faults had not ended when the run was stopped for time, so they are open.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells after layout
     - 66,206
     - 66,299 (105 added, 12 removed, none moved)
   * - nets rerouted by the ECO
     - 
     - 185
   * - setup at SS, hold at FF
     - +47.4 ps, +13.3 ps
     - +47.4 ps, +13.1 ps
   * - internal hold at FF (views report)
     - +13.8 ps
     - +13.6 ps
   * - power, static drop on VDD
     - 119.1 mW, 1.57%
     - 119.1 mW, 1.57%
   * - idle and quarter-load shares, gated flops
     - 2.1%, 25.2%, 99.6%
     - 2.1%, 25.2%, 99.6%
   * - scan
     - 16 chains of 822 or 823 flops
     - 16 chains of 822 to 829 flops

The hand-off views of 1.1 are in ``build/eco/views/`` after ``make
eco-views``, with the same files as those of 1.0. Sign-off holds the
ports, pins, pin order and outline to those of 1.0, so the top's floorplan
and routing to the block stay as they are. The netlist, SPEF, Liberty
models and GDS are new, and the six channel inputs now have timing arcs in
the models.

Open items of 1.1: one window that the ECO touched, (0,12), is never
drawn by the sampled DRC. The internal hold at FF of the first layout,
0.16 ps under the margin that 1.0 handed over, is fixed in the layout of
commit 426a8db (+14.6 ps). The 163 compare points that the
``rtl`` check leaves to random cycles are now proved by the final
equivalence. The README's Status lists these and the estimates that the
releases share.

Release 1.0
-----------

Release 1.0 is the routed and signed-off block of commit efd60c6. ``make
release`` on a clean checkout of that commit rebuilt every result from
synthesis to GDS and the hand-off views, ran the whole sign-off, the
project's own checks and the release bars.

Verdict
~~~~~~~

``make release`` on a clean checkout of commit efd60c6 ended with exit 0:

- whole sign-off: ``SIGNOFF PASS tavistock: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``, with the specification's
  limits compared;
- the project's own checks: 7 passed, 0 failed;
- release bars: ``SIGNOFF PASS tavistock: 30 passed; not applicable:
  frozen, antenna, rebuilt, levels``, with 10 of 10 planted faults caught.

The Release run among the run records gives the lines, the paths and the
faults.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock
     - 1.0 GHz, setup +47.4 ps at SS, hold +13.3 ps at FF, both modes
   * - internal hold handed over
     - +13.8 ps at FF
   * - throughput and latency
     - 114 cycles per MB (limit 128), 146 cycles (limit 160)
   * - cells
     - 51,857 at synthesis, 66,206 after layout, eleven SRAM macros
   * - outline
     - 226.638 x 151.740 um (34,390 um2), 54.0% starting utilization
   * - power
     - 119.1 mW at sign-off (standard cells 28.1 mW); idle 2.1% and quarter
       load 25.2% of full-load standard-cell power
   * - static drop
     - VDD 1.57% (11.0 mV), VSS 1.20% (8.4 mV), against 2.4%
   * - gated flops, SLVT share
     - 99.6%, 0.0%
   * - scan
     - 16 chains of 822 or 823 flops

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the GDS, the LEF abstract, Liberty models at SS, TT
and FF (one corner a session), the netlist, the SPEF, the functional and
shift SDC, the bump feed points and the integration figures report into
``build/views/``. The integration notes give the figures an integrator
needs and how to use the views.

Open items
~~~~~~~~~~

- The memories have typical-only timing views with a 10% derate and no
  layout, so their paths, their power and their DRC and LVS are estimates.
- Power comes from zero-delay activity at the typical corner.
- DRC is sampled: 189 of the die's 368 windows were checked.
- Three mutants survive, none of which any port shows: survivor 4 fails
  the macro enable check, survivor 94 is proved to change no output of its
  unit (``make prove-survivor-94``), and survivor 9 was judged equivalent by
  reading the RTL at the time of the release. An unbounded proof of it
  (``make prove-survivor-9``) was added later.
- ``MB_COUNT`` wrapping is not simulated, since it needs 2^32 packets; an
  unbounded proof on the register unit covers it
  (``make prove-mb-count-wrap``).
