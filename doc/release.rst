Tavistock-MD release notes
==========================

Release 1.3
-----------

Release 1.3 is the compact derivative: the function of 1.1, unchanged in
ports, registers and cycles, with ``clk`` at 1.0 GHz, laid out anew from
synthesis in a die of 202.932 x 135.270 um (27,451 um2), 20.2% smaller than
1.0's. Its ports and each edge's pin order are 1.0's, and its pins stand at
new places along the same edges. Its layout is that of commit 3e5dd92 (DEF
sha256 dd656629431b5b3a). The integration notes give its abstract, pins,
bumps, clock arrivals, power and drop.

The plan (the specification, section Compact derivative 1.3) was reviewed
before the layout, and the design review's rows 40 to 53 give the findings.
Two of them changed the pins: the east pins lie below ``u_anchor_0`` and
the register pins between the forward windows and ``u_anchor_1``. The die
holds four bump columns where 1.0's holds five, so the grid has twelve
bumps, and the drop was measured before the grid was frozen (1.63% on VDD,
1.64% on VSS).

The hold buffers were cut at their cause. Of 1.1's 8,626 hold buffers,
5,738 sit on scan hops, nearly all between flops of two clock gates. The
derivative's chains walk each clock gate's flops in a run, which leaves
5,344 hold buffers (443.7 um2, against 691.3 um2), 2,841 of them on scan
hops, with the same 18 ps repair margin and +14.2 ps of internal hold at FF
handed over (1.0: +13.8 ps). runs/21_compact_layout.rst has the trials,
one of which (the kit's delay cells for hold) was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.3
   * - die
     - 226.638 x 151.740 um, 34,390 um2
     - 202.932 x 135.270 um, 27,451 um2
   * - starting utilization
     - 54.0% (1.0's floorplan)
     - 67.9%
   * - cells after layout, cell area
     - 66,300, 10,541 um2
     - 63,227, 10,316 um2
   * - hold buffers
     - 8,626, 691.3 um2
     - 5,344, 443.7 um2
   * - wire
     - 431.1 mm
     - 426.9 mm
   * - setup at SS, hold at FF (sign-off)
     - +47.4 ps, +13.1 ps
     - +45.3 ps, +13.7 ps
   * - internal hold at FF (views report)
     - +14.6 ps
     - +14.2 ps
   * - power, static drop on VDD and VSS
     - 119.1 mW, 1.57%, 1.20%
     - 119.4 mW, 1.63%, 1.64%
   * - idle and quarter-load shares, gated flops
     - 2.1%, 25.2%, 99.6%
     - 2.2%, 25.2%, 99.6%
   * - scan
     - 16 chains of 822 to 829 flops
     - 16 chains of 823 or 824 flops
   * - coverage (lines, branches); mutants caught (whole draw, control)
     - 99.85%, 99.51%; 28 of 30, 18 of 20
     - 99.85%, 99.51%; 28 of 30, 18 of 20
   * - longest window read net (``make read-wires``)
     - 85.5 um on 1.0's layout
     - 92.3 um

Release 1.3 is signed off at commit 11ab4e5: ``make release`` on a clean
checkout of that commit (runs/23_release.rst) rebuilt all four levels and
gave ``SIGNOFF PASS tavistock_compact: 31 passed`` with the release bars
and its ten planted faults caught, ``SIGNOFF PASS`` with the release bars
and planted faults for 1.0, 1.1 and the speed grade as well, the own checks
7 of 7 on each level, and all four DEFs as ``releases.sha256`` names them.
The derivative's die of 27,451 um2 passed sign-off's goal of at most
27,500 um2. The run took 137 minutes, 6 of them for the four layouts. Before
it, on the main tree, the derivative's layout passed its whole sign-off and
its release bars alone (runs/22_compact_signoff.rst).

Release 1.2
-----------

Release 1.2 is the speed grade 1200: the function of 1.1, unchanged in
ports, registers and cycles, laid out anew for ``clk`` at 833.3 ps
(1.2 GHz). It serves about 38 channels of 1080i at 60 fields/s against
about 32 for 1.0 and 1.1. Its layout is that of commit 148bff4 (DEF sha256
ad6c40791b463175), in 1.0's die and with every pin where 1.0 has it, so
it fits 1.0's place in a chip floorplan. Its timing models are new, and
its clock arrives about 100 ps earlier than 1.0's, so a chip balances its
clock tree again when it changes grade (the integration notes give the
figures).

Release 1.2 is signed off at commit 04853d9: ``make release`` on a clean
checkout of that commit (runs/20_release.rst) gave ``SIGNOFF PASS`` with the
release bars and planted faults for 1.0, 1.1 and the speed grade, the own
checks 7 of 7 on each, and all three DEFs as ``releases.sha256`` names
them.

Until commit 8d595be the grade's sign-off was open on five rows, all from
one defect of the bench: it drew ``clk`` at a 1 ps precision, so
``+period_ns=0.8333`` ran the clock at 834 ps while its register run's race
writes counted edges at 833.3 ps, and at cycle 38,590 a write landed on the
wrong edge. The bench now draws every delay at a 1 fs precision, and every
run reports the period it drew: 833.300 ps. Its FIGURE lines at 1.0 ns are
as before on 1.0 and 1.1. The grade's register run takes ``reg_clk`` at
10.0246 ns, so its requests meet ``clk`` at all 100 phases (98 at the
default 10.03 ns). runs/19_bench_clock.rst gives the diff, the runs and the
grade's first release-bar run with the fixed bench.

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
     - 143.7 mW, 1.89%
   * - idle and quarter-load shares, gated flops
     - 2.1%, 25.2%, 99.6%
     - 2.6%, 25.5%, 99.6%
   * - scan
     - 16 chains of 822 to 829 flops
     - 16 chains of 823 or 824 flops
   * - coverage (lines, branches); mutants caught (whole draw, control)
     - 99.85%, 99.51%; 28 of 30, 18 of 20
     - 99.85%, 99.51%; 28 of 30, 18 of 20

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

Open items of 1.1: one window that the ECO touched, (0,12), was not
drawn by the sampled DRC until seed 1125 drew it after the release of 1.3
(runs/24_drc_windows.rst). The internal hold at FF of the first layout,
0.16 ps under the margin that 1.0 handed over, is fixed in the layout of
commit 426a8db (+14.6 ps). The 163 compare points that the
``rtl`` check leaves to random cycles are now proved by the final
equivalence. The open items and estimates below list what remains.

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

Open items and estimates
------------------------

These hold for every release unless a release is named.

- **1.1 DRC window (0,12)**, closed. Window (0,12) on the west edge (y
  113.8 to 123.3 um) holds part of the ECO's new port buffers. Sign-off's
  sampled DRC missed it in 161 draws (the default and seeds 9 to 92, 151
  to 184, 401 to 441 and 777), and no setting names a window; seed 1125
  drew it and passed, and ``scripts/eco_windows.py`` passes over nine
  whole draws on the layout (runs/24_drc_windows.rst), so the row left
  ``tb/pending``. ``make check-eco-undrawn-window``, the stand-in while it
  was open, still runs the flow's deck on that window and its two
  neighbours.
- **SRAM views.** The SRAM macros have typical-only timing views and no
  layout, so their paths are timed with a 10% derate, their power is what
  Liberty states plus the specification's 5, 7 and 3 mW (6.0, 8.4 and
  3.6 mW at 1.2 GHz), and DRC and LVS treat them as black boxes. ASAP7 has
  no sign-off DRC deck; the flow's deck runs and its stock markers are
  counted, not judged.
- **Power** comes from zero-delay activity at the typical corner, so glitch
  power is left out.
- **DRC is sampled.** On 1.0 the draws cover 189 of the die's 368 windows
  (runs/10_closure_checks.rst). On 1.1 the default draw and seeds 14, 15,
  16, 24, 25 and 28 cover 220 windows, among them 33 of the 34 that the
  ECO touched (runs/14_speed_grade.rst); they ran on the layout before the
  hold round, which changed one window, (3,7), checked again by seed 16
  (runs/16_eco_hold_floor.rst). On the speed grade the default draw and
  seeds 1 to 9 cover 239 of the 368 windows (runs/17_release.rst); of the
  129 never drawn, 75 lie mostly over the SRAM macros, which the deck sees
  as black boxes, and 28 on the die's edge. On the compact derivative the
  default draw and seeds 1 to 8, 24, 90, 99 and 101 cover 217 of its 294
  windows (73.8%), and every window over its pins and port buffers; the
  west-edge window (0,12), missed by the first 27 draws, was drawn by seeds
  90, 99 and 101 and passed (runs/24_drc_windows.rst).
- **Read wires.** The longest read net of a window macro is 92.3 um on the
  compact derivative and 85.5 um on 1.0 (``make read-wires``), against the
  60 um that both floorplans planned, because the placer does not keep each
  pipe inside the band beside its row. Every read path meets timing at SS.
- **Random compare points.** Sign-off's ``rtl`` check leaves about 160
  compare points of each level (compensation products, ``u_direct.fwd_x``
  and ``fwd_y``, a mode cost) to 20,000 random cycles. ``make
  equivalence-final``, ``eco-equivalence-final`` and
  ``g1200-equivalence-final`` bring those register words out as ports and
  prove them on each final netlist: 1.0 in 97 s, 1.1 in 51 s on its layout
  with the hold round (runs/16_eco_hold_floor.rst), and the speed grade in 99 s on six threads, which covers all 162 points
  that its rtl check left (70 and 74 product bits of the two pipes, 9 of
  ``fwd_x``, 9 of ``fwd_y``; runs/19_bench_clock.rst). ``make
  compact-equivalence-final`` proves the compact derivative's in 69 s,
  which covers all 162 points of its rtl check
  (runs/22_compact_signoff.rst). A run of
  the rtl check that leaves other points would not be covered by those
  proofs.
- **Surviving mutants.** The draws of 1.1, the speed grade and the compact
  derivative (the same RTL) leave survivors 4, 9, 94 and 99. Survivor 4 (a read enable of the
  backward pipe stuck at 1) only adds reads that no output uses; no port
  shows it, and ``make check-enables``, one of the own checks, fails on it.
  Survivors 9, 94 and 99 are proved by unbounded proofs to change no output
  of their units (``make prove-survivor-9-eco``, ``prove-survivor-94``,
  ``prove-survivor-99``); mutant 99 only at the ranker's packets and the
  result queue's outputs, so a scan shift-out could still see it.
- **1.1's port hold.** 1.1's worst hold at a port (+13.1 ps at FF, shift
  mode, ``bwin_data[125]``) is 0.2 ps under 1.0's (+13.3 ps, func mode).
  The path's own arrivals moved by less than 0.1 ps; its budget counts from
  the register nearest the mean clock arrival, and the ECO's 0.06 ps shift
  of the mean made sign-off pick another register. The integration notes
  give 1.1's port figure as it is.
- **Metastability.** The kit gives no metastability data, so no MTBF was
  computed for the register handshake's synchronizers at either clock.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the test command, in four lanes side by side: the flows of 1.0, the speed grade and the compact derivative through global placement, each with its floorplan, scan, stage-constraint and feed-point checks, equivalence of the placed netlist with the RTL and the early sign-off; and bench with coverage and mutants, the proofs on mutant 94 and on ``MB_COUNT``'s wrap, the 1.1 bench with the proof on its mutant 99 and the speed grade's bench
   * - ``make bench``
     - the twelve testbench runs of 1.0 in Verilator
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``gds``
     - the 1.0 flow stage by stage; a stage reruns when its inputs' content changes
   * - ``make views``
     - the hand-off views of 1.0 and their check, with the integration figures report
   * - ``make own-checks``
     - power shares, gated flops, SLVT share, four-state reset, scan chains with their balance and shift, BIST and macro enables on the final netlist
   * - ``make eco-src``
     - the 1.1 sources: ``eco/*.patch`` applied to a copy of the RTL, bench and model in ``build/eco/src``, with the cases that the patched model writes
   * - ``make eco-gds``, ``eco-views``, ``eco-own-checks``
     - the 1.1 ECO on 1.0's routed database (patched synthesis, ``eco/patch.py``, then three rounds: ``eco/layout.tcl`` places and routes the patch, ``eco/repair.tcl`` repairs hold on the paths it made, ``eco/floor.tcl`` buffers every register input that the ECO's wiring took under 1.0's handed-over hold; then the flow's final steps), its views and its own checks
   * - ``make check-eco-undrawn-window``
     - the flow's DRC deck on the ECO window (0,12), which the sampled check missed in 161 draws before seed 1125, against its checked neighbours
   * - ``make check-eco-function``
     - the 1.1 bench on the patched RTL (``--only lock,design,bench`` of the ECO configuration)
   * - ``make g1200-synth``, ``g1200-place``, ..., ``g1200-gds``, ``g1200-views``
     - the speed grade's flow stage by stage and its views, in ``build/g1200``
   * - ``make g1200-own-checks``, ``check-g1200-bench``
     - the own checks on the speed grade's layout at its clock, and every bench run on its RTL at 0.8333 ns with its design description's plusargs
   * - ``make compact-synth``, ``compact-place``, ..., ``compact-gds``, ``compact-views``, ``compact-own-checks``
     - the compact derivative's flow stage by stage, its views and its own checks, in ``build/compact``
   * - ``make check-compact-undrawn-windows``
     - the flow's DRC deck on the compact derivative's west-edge pin window (0,12), which the sampled check missed in its first 27 draws, against two checked neighbours
   * - ``make area-classes``
     - cell area by class and the cause of every hold buffer chain, read from a final netlist and DEF (``AREA_NETLIST``, ``AREA_DEF``, ``AREA_OUT``)
   * - ``make read-wires``
     - the longest read net and farthest read load of each window macro on a routed database (``READ_DB``)
   * - ``make path-classes``
     - late paths by unit and register word on one database (``CLASSES_DB``, ``CLASSES_SDC``, ``CLASSES_SPEF``)
   * - ``make signoff``
     - from a clean checkout: the layouts of 1.0 and the 1.1 ECO beside those of the speed grade and the compact derivative, then each level's whole sign-off, one at a time, with its own checks alongside
   * - ``make release``
     - the layouts, then ``signoff run --release`` with the planted faults on all four levels in two lanes (1.0 then 1.1, the speed grade then the compact derivative), with the own checks of all four beside them; last, ``make check-release-shas``
   * - ``make check-release-shas``
     - the DEFs of 1.0, the 1.1 ECO, the speed grade and the compact derivative against the sha256 sums that their releases name (``releases.sha256``)
   * - ``make prove-survivor-9``, ``prove-survivor-9-eco``
     - the unbounded two-part proof that mutant 9 changes no output of ``mv_cost`` in the block, on 1.0 and on 1.1 (``LAMBDA_FORM=no-load`` must fail); 15 to 45 minutes on one core
   * - ``make prove-survivor-94``
     - the unbounded proof that mutant 94 changes no output of ``interp_read`` (``PROVE_FORM=use-only`` must fail)
   * - ``make prove-survivor-99``
     - the unbounded proof that mutant 99 of the 1.1 draw changes no packet of ``ranker`` and no output of the result queue (``RANK_FORM=scored`` must fail)
   * - ``make prove-mb-count-wrap``
     - the unbounded proof that ``MB_COUNT`` counts result packets modulo 2^32 (``COUNT_FORM=saturating`` must fail)
   * - ``make equivalence-final``, ``eco-equivalence-final``, ``g1200-equivalence-final``, ``compact-equivalence-final``
     - the final netlist against the RTL with the register words that sign-off leaves to random cycles brought out as ports, for 1.0, 1.1, the speed grade and the compact derivative

Testbench runs
--------------

The 1.1 bench (``eco/bench.patch``) keeps these twelve runs and their cycle
checks, sends varied channels in every run (0 and 63 in every eight MBs, no
two neighbours alike, across resets, BIST and back-pressure) and checks
every result's channel exactly.

The bench draws every delay at a 1 fs precision, so each run's clock is exactly the ``+period_ns`` it is given, and each run prints the period it drew.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``+test=workload``
     - sustained full load over whole 120-MB rows; ``cycles_per_mb``, ``lanes`` and the power window
   * - ``+test=quarter``
     - one MB every 512 cycles, fills running ahead; the quarter-load power window
   * - ``+test=idle``
     - no descriptors with the buffers full; the idle power window
   * - ``+test=latency``
     - isolated and back-to-back descriptors, first MB of a row, late anchor words; ``latency_cycles``
   * - ``+test=stalls``
     - result back-pressure, half-rate fills and fill contention
   * - ``+test=edges``
     - widths 4 and 45, row and field starts, vectors at and beyond the reach in every polarity pairing, every sub-pixel phase
   * - ``+test=direct``
     - intra anchors, every polarity count, medians, BFRACTION values, out-of-reach direct vectors
   * - ``+test=regs``
     - register map, unmapped addresses, two parameter sets, lambda per set, a lambda rewritten after its MB started, ``GEOMETRY`` written in flight, writes meeting descriptors, ``seq_error``, ``reg_clk`` at 10.03 ns (10.0246 ns on the speed grade), requests sampled at every phase of ``clk``
   * - ``+test=mbist``
     - BIST from idle, refused during traffic, a new field after it
   * - ``+test=mbist +stuck_macro=u_anchor_1``
     - BIST fails with exactly that macro's bit
   * - ``+test=mbist +stuck_macro=u_``
     - every macro stuck: all eleven fail bits
   * - ``+test=resets``
     - each reset alone in mid-traffic and both together at their minimum lengths, in each cycle of a register transfer, the exact release edges, ``test_mode`` at 1, ``reg_clk`` at 10.03 ns
