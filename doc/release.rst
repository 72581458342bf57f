Tavistock-MD release notes
==========================

Release 1.3
-----------

Release 1.3 is the compact derivative: the function of 1.1, unchanged in
ports, registers and cycles, with ``clk`` at 1.0 GHz, laid out anew from
synthesis in a die of 202.932 x 135.270 um (27,451 um2), 20.2% smaller than
1.0's. Its ports and each edge's pin order are 1.0's, and its pins stand at
new places along the same edges (``flow/pins_compact.tcl``, scaled from
1.0's). The integration notes give its abstract, pins, bumps, clock
arrivals, power and drop.

The plan (the specification, section Compact derivative 1.3) and the
design review's rows 40 to 53 give the floorplan's choices. The east pins
lie below ``u_anchor_0`` and the register pins between the forward windows
and ``u_anchor_1``. The die holds four bump columns where 1.0's holds five,
so the grid has twelve bumps. The scan chains walk each clock gate's flops
in a run, which keeps the hold buffers on scan hops few.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.3
   * - die
     - 226.638 x 151.740 um, 34,390 um2
     - 202.932 x 135.270 um, 27,451 um2
   * - starting utilization
     - 54.1% (1.0's floorplan)
     - 67.9%
   * - cells after layout, cell area
     - 65,610, 10,474 um2
     - 64,123, 10,421 um2
   * - hold buffers
     - 7,800, 618 um2
     - 5,691, 471 um2
   * - wire
     - 433.6 mm
     - 432.1 mm
   * - setup at SS, hold at FF (sign-off)
     - +30.8 ps, +15.8 ps
     - +75.2 ps, +15.8 ps
   * - internal hold at FF (views report)
     - +15.5 ps
     - +16.3 ps
   * - power, static drop on VDD and VSS
     - 119.0 mW, 1.57%, 1.36%
     - 119.7 mW, 1.74%, 1.85%
   * - idle and quarter-load shares, gated flops
     - 2.2%, 28.1%, 99.6%
     - 2.3%, 28.1%, 99.6%
   * - scan
     - 16 chains of 824 to 831 flops
     - 16 chains of 825 or 826 flops
   * - coverage (lines, branches); mutants caught (whole draw, control)
     - 99.85%, 99.52%; 28 of 30, 18 of 20
     - 99.85%, 99.52%; 28 of 30, 18 of 20
   * - longest window read net (``make read-wires``)
     - 71.5 um
     - 75.0 um

Release 1.2
-----------

Release 1.2 is the speed grade 1200: the function of 1.1, unchanged in
ports, registers and cycles, laid out anew for ``clk`` at 833.3 ps
(1.2 GHz). It serves about 38 channels of 1080i at 60 fields/s against
about 32 for 1.0 and 1.1. It has 1.0's die, and every pin stands where 1.0
has it, so it fits 1.0's place in a chip floorplan. Its timing models are
its own, and its clock arrives earlier than 1.0's, so a chip balances its
clock tree again when it changes grade (the integration notes give the
figures). The bench draws every delay at a 1 fs precision, so the grade's
runs see ``clk`` at exactly 833.3 ps, and its register run takes
``reg_clk`` at 10.0246 ns so that requests meet ``clk`` at all 100 phases.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - clock
     - 1.0 GHz
     - 1.2 GHz
   * - cells after layout, cell area
     - 65,610, 10,474 um2
     - 66,811, 10,557 um2
   * - setup at SS, hold at FF
     - +30.8 ps, +15.8 ps
     - +16.7 ps, +13.0 ps
   * - internal hold at FF (views report)
     - +15.5 ps
     - +14.9 ps
   * - SLVT share
     - 0%
     - 12.5%
   * - power, static drop on VDD and VSS
     - 119.0 mW, 1.57%, 1.36%
     - 143.7 mW, 1.94%, 1.77%
   * - idle and quarter-load shares, gated flops
     - 2.2%, 28.1%, 99.6%
     - 2.6%, 28.3%, 99.6%
   * - scan
     - 16 chains of 824 to 831 flops
     - 16 chains of 825 or 826 flops
   * - coverage (lines, branches); mutants caught (whole draw, control)
     - 99.85%, 99.52%; 28 of 30, 18 of 20
     - 99.85%, 99.52%; 28 of 30, 18 of 20

Release 1.1
-----------

Release 1.1 returns each descriptor's channel with its result: descriptor
bits [127:122] (reserved in 1.0) are the channel, and result beat 3 bits
[51:46] return it. Nothing else changes at the ports or registers. It is
made as an ECO on the routed database of 1.0 and not as a new layout, in
three rounds: ``eco/layout.tcl`` places and routes the patch,
``eco/repair.tcl`` repairs hold on the paths it made, and ``eco/floor.tcl``
buffers every register input that the ECO's wiring took under 1.0's
handed-over hold. By sign-off's count the ECO adds 98 cells, moves none,
sweeps the twelve that gave the
result queue's channel bits their constant 0, and reroutes 168 nets.
Sign-off holds the ports, pins, pin order, outline, placement and clock
tree to those of 1.0, apart from the eighteen channel flops and the swept
cells.

The hand-off views of 1.1 are in ``build/eco/views/`` after ``make
eco-views``, with the same files as those of 1.0. The netlist, SPEF,
Liberty models and GDS are its own, and the six channel inputs have timing
arcs in the models.

Release 1.0
-----------

Release 1.0 is the routed and signed-off block at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock
     - 1.0 GHz, setup +30.8 ps at SS, hold +15.8 ps at FF, both modes
   * - internal hold handed over
     - +15.5 ps at FF
   * - throughput and latency
     - 114 cycles per MB (limit 128), 146 cycles (limit 160)
   * - cells
     - 51,342 at synthesis, 65,524 after layout, eleven SRAM macros
   * - outline
     - 226.638 x 151.740 um (34,390 um2), 54.1% starting utilization
   * - power
     - 119.0 mW at sign-off (standard cells 28.0 mW); idle 2.2% and quarter
       load 28.1% of full-load standard-cell power
   * - static drop
     - VDD 1.57% (11.0 mV), VSS 1.36% (9.5 mV), against 2.4%
   * - gated flops, SLVT share
     - 99.6%, 0.0%
   * - scan
     - 16 chains of 824 or 825 flops

``make views`` writes the GDS, the LEF abstract, Liberty models at SS, TT
and FF (one corner a session), the netlist, the SPEF, the functional and
shift SDC, the bump feed points and the integration figures report into
``build/views/``. The integration notes give the figures an integrator
needs and how to use the views.

Sign-off
--------

All four releases are signed off at commit 958c4df. ``make release`` on a
clean checkout of that commit (runs/26_release.rst) rebuilt every level
from synthesis to GDS and the hand-off views, the 1.1 ECO included, and
gave ``SIGNOFF PASS`` with the release bars and every planted fault caught
on each: ``tavistock`` 30 checks and 10 faults, ``tavistock_eco1`` 31 and
9, ``tavistock_1200`` 31 and 10, ``tavistock_compact`` 31 and 10. The own
checks passed 7 of 7 on each level, and all four DEFs matched
``releases.sha256``. The run took 147 minutes, 6 of them for the four
layouts. Each figure above is that run's, and the main tree's sign-off of
the same DEFs gave the same figures (runs/25_anchor_repair.rst).

Open items and estimates
------------------------

These hold for every release unless a release is named.

- **SRAM views.** The SRAM macros have typical-only timing views and no
  layout, so their paths are timed with a 10% derate, their power is what
  Liberty states plus the specification's 5, 7 and 3 mW (6.0, 8.4 and
  3.6 mW at 1.2 GHz), and DRC and LVS treat them as black boxes. ASAP7 has
  no sign-off DRC deck; the flow's deck runs and its stock markers are
  counted, not judged.
- **Power** comes from zero-delay activity at the typical corner, so glitch
  power is left out.
- **DRC is sampled.** Sign-off's default draw checks 74 of the 368 windows
  of 1.0's die and 59 of the compact derivative's 294. On 1.1 seeds 14, 15,
  16, 24, 25, 28, 777 and 1125 also ran and passed: nine draws cover 226
  windows and 38 of the 41 that the ECO touched, and ``scripts/eco_windows.py``
  fails on the other three, (1,4), (1,11) and (1,12), which are unchecked.
  On the compact derivative the default draw and seeds 90 and 1 to 6
  passed and cover 191 of its 294 windows (64.97%), (0,12) among them. On
  1.0 and the speed grade only the default draw has run on these layouts. ``make check-eco-undrawn-window`` and ``make
  check-compact-undrawn-windows`` pass: window (0,12) shows only rules that
  its two neighbours show.
- **Read wires.** The longest read net of a window macro is 75.0 um on the
  compact derivative, 71.5 um on 1.0 and 1.1 and 70.9 um on the speed grade
  (``make read-wires``), against the 60 um that the floorplans planned,
  because the placer does not keep each pipe inside the band beside its
  row. Every read path meets timing at SS.
- **Random compare points.** Sign-off's ``rtl`` check leaves about 160
  compare points of each level (compensation products, ``u_direct.fwd_x``
  and ``fwd_y``, a mode cost) to 20,000 random cycles. ``make
  equivalence-final``, ``eco-equivalence-final``, ``g1200-equivalence-final``
  and ``compact-equivalence-final`` bring those register words out as ports
  and prove them on each final netlist, in 48 to 50 s each. The words cover
  every point that each level's rtl check left (165 on 1.0, 163 on 1.1, 166
  on the speed grade, 164 on the compact derivative). A run of the rtl check
  that leaves other points would not be covered by those proofs.
- **Surviving mutants.** The draw of 1.0 leaves survivors 4, 9 and 94, and
  the draws of 1.1, the speed grade and the compact derivative (the same
  RTL) survivors 4, 9, 94 and 99. Survivor 4 (a read enable of the backward
  pipe stuck at 1) only adds reads that no output uses; no port shows it,
  and ``make check-enables``, one of the own checks, fails on it. Survivors
  9, 94 and 99 are proved by unbounded proofs to change no output of their
  units (``make prove-survivor-9``, ``prove-survivor-9-eco``,
  ``prove-survivor-94``, ``prove-survivor-99``); mutant 99 only at the
  ranker's packets and the result queue's outputs, so a scan shift-out
  could still see it.
- **ECO hold floor.** The third ECO round buffers every register input
  under ``ECO_HOLD_FLOOR_PS`` (13.75 ps), 1.0's handed-over hold before the
  anchor repair. 1.0 now hands over +15.5 ps at FF and 1.1 the same, on the
  same scan hop, so the round added no buffer; a floor at 1.0's current
  figure has not been tried.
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
     - the flow's DRC deck on 1.1's west-edge window (0,12), which holds some of the ECO's port buffers and which sign-off's default draw leaves out, against its checked neighbours
   * - ``make check-eco-function``
     - the 1.1 bench on the patched RTL (``--only lock,design,bench`` of the ECO configuration)
   * - ``make g1200-synth``, ``g1200-place``, ..., ``g1200-gds``, ``g1200-views``
     - the speed grade's flow stage by stage and its views, in ``build/g1200``
   * - ``make g1200-own-checks``, ``check-g1200-bench``
     - the own checks on the speed grade's layout at its clock, and every bench run on its RTL at 0.8333 ns with its design description's plusargs
   * - ``make compact-synth``, ``compact-place``, ..., ``compact-gds``, ``compact-views``, ``compact-own-checks``
     - the compact derivative's flow stage by stage, its views and its own checks, in ``build/compact``
   * - ``make check-compact-undrawn-windows``
     - the flow's DRC deck on the compact derivative's west-edge pin window (0,12), which sign-off's default draw leaves out, against two checked neighbours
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
     - one MB every 456 cycles (four full-load MB periods), fills running ahead; the quarter-load power window
   * - ``+test=idle``
     - no descriptors with the buffers full; the idle power window
   * - ``+test=latency``
     - isolated and back-to-back descriptors, first MB of a row, late anchor words; ``latency_cycles``
   * - ``+test=stalls``
     - result back-pressure, half-rate fills and fill contention
   * - ``+test=edges``
     - widths 4 and 45, row and field starts, vectors at and beyond the reach in every polarity pairing, every sub-pixel phase
   * - ``+test=direct``
     - intra anchors, every polarity count, medians, BFRACTION values, out-of-reach direct vectors; ``GEOMETRY`` narrowed and widened while idle with two row pairs of anchor words stored ahead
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
