Tavistock-MD design review
==========================

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. A second round of cases followed on the
reset, register and fill rules. Each row gives the failing case, the fix that
the design carries, and the bench run (``+test=NAME``), assertion or flow run
that shows it. Bench runs are listed in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Preloading seven ring slots at each row start leaves a bubble of up to
       448 cycles, giving 131.7 cycles per MB over a row of 120.
     - high
     - MBs of a row run back to back, off-picture columns are replicated and
       never loaded, and the next row's first four columns fill during the
       row's last four MBs.
     - ``workload`` (``cycles_per_mb`` over whole rows), ``edges`` (width 45)
   * - 2
     - A two-entry descriptor queue puts about 262 cycles between the
       handshake and the result, and a row's first MB waited 437.
     - high
     - One-entry buffer; ``desc_ready`` only when the MB can read within
       three cycles.
     - ``latency`` (isolated, back to back, first MB of a row)
   * - 3
     - At one MB per 512 cycles a free-running fill overwrites slots that the
       next MB reads.
     - high
     - Column ``n`` is written only after MB ``n-5`` has made its last read;
       the same credit rule guards the source halves and anchor macros.
     - ``quarter``, ``idle`` (fills never stop)
   * - 4
     - Compensation and vertical filter at 8 columns take three cycles a row,
       171 cycles for three passes.
     - high
     - Those stages are 10 wide with a skew register after the two reads.
     - ``edges`` (every phase and alignment), ``workload``
   * - 5
     - A direct vector of +20 rows at BFRACTION 1/2 was clamped and the
       clamped prediction could win as direct.
     - high
     - An out-of-reach direct vector is never clamped; the candidate is
       invalid and flagged.
     - ``direct``
   * - 6
     - A write acknowledged across ``rst_n`` runs again after reset or hangs
       the host.
     - high
     - Edge-triggered request in ``csr`` with history reset to 1, core reset
       state seen by ``reg_port``, ``reg_err`` for an access open at reset,
       50 ns minimum ``rst_n``.
     - ``resets`` (each cycle of a transfer, first access after release)
   * - 7
     - Flops behind closed root gates keep their power-up state through
       reset, so phantom packets leave ``res_out``.
     - high
     - Root enables are ORed with the core reset; ``_ready`` and
       ``res_valid`` are held low in reset.
     - four-state reset simulation, gate-level runs from all ones
   * - 8
     - BIST during traffic erases windows, anchors and source in use.
     - high
     - BIST starts only from idle, else ``bist_refused``; afterwards the next
       descriptor starts a field.
     - ``mbist``
   * - 9
     - Straps only under the bumps drop 61 to 92 mV over the north window
       row, against 21 mV allowed.
     - high
     - Full-core M8/M9 mesh, M7 ties, bump rows over both window rows, and
       sign-off fed at the bump sites.
     - sign-off ``ir`` with the bump sources
   * - 10
     - Two anchor macros with both pin edges west leave 266 pins facing a
       macro back in under 10 um.
     - high
     - One anchor macro mirrored so both pin edges face a shared channel
       that opens toward their logic.
     - placement check and global route of the anchor channel
   * - 11
     - A fill source at the average rate of 0.5 beats a cycle cannot finish
       a column in one MB period.
     - medium
     - A polarity's 32 beats must come at one a cycle while ``_ready`` is
       high; polarity 1 fills during pass 1 and polarity 0 during pass 2.
     - ``workload`` (full rate), ``stalls`` (half rate, stretch measured)
   * - 12
     - Opposite-polarity references were addressed without the half-line
       offset; with it a -7 row vector reads outside the window.
     - medium
     - Addressing, phase and reach use the offset vector; reach -7 to 6.75
       rows.
     - ``edges`` (both limits for every polarity pairing)
   * - 13
     - Ten lanes give 114 cycles per MB against 102.4, six give 171 against
       170.7.
     - medium
     - LANES is 8; the trial synthesis record gives the cell count that
       follows.
     - trial synthesis record in runs/
   * - 14
     - With ``res_ready`` low for three MB periods a third result meets a
       full two-packet queue.
     - medium
     - An MB starts only with a free result credit.
     - ``stalls``
   * - 15
     - The kit's macro models OR writes together and the two-port model has
       single-port pins, so March C- fails.
     - medium
     - Own models for all three macros, each able to force a stuck bit.
     - ``mbist``, ``mbist`` with ``+stuck_macro``
   * - 16
     - A parameter copy taken when the next field's first descriptor is
       queued changes the previous field's last MB.
     - low
     - Two parameter sets, each descriptor naming its own.
     - ``regs`` (two fields back to back)
   * - 17
     - A fill beat in the first cycle after idle moves while its unit's
       clock is still stopped.
     - low
     - A ``_ready`` is ANDed with its gate's enable of the previous cycle.
     - ``quarter``, ``resets`` (first beat after release)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - A descriptor is accepted before its anchor word is written, and the
       direct vectors come from an earlier row pair.
     - high
     - ``desc_ready`` also waits until anchor word ``m`` is stored.
     - ``latency`` (late anchor stream)
   * - 19
     - ``reg_rst_n`` asserted just before a ``reg_clk`` edge reaches the
       request flop and the address flops in different cycles, so a
       corrupted write runs.
     - high
     - The register port's reset is asserted synchronously as well, through
       two more ``reg_clk`` flops, and that path is timed.
     - ``resets`` (``reg_rst_n`` in each cycle of a write)
   * - 20
     - A request reported with ``reg_err`` at a core reset still runs after
       the reset, because the request synchronizer clears to 0.
     - high
     - Both synchronizer flops and the edge history in ``csr`` reset to 1.
     - ``resets`` (request held across ``rst_n``)
   * - 21
     - A read that overlaps a core reset returns cleared data without
       ``reg_err``.
     - high
     - ``reg_port`` waits three more cycles after the acknowledge and
       returns ``reg_err`` if the core reset was seen.
     - ``resets`` (``rst_n`` in each cycle of a read)
   * - 22
     - BIST destroys prefetched fills and the plan said nothing of who
       resends them.
     - medium
     - BIST returns every stream counter to reset; every fill stream
       restarts at the next field.
     - ``mbist`` (new field after BIST)
   * - 23
     - A request held through ``reg_rst_n`` runs twice.
     - medium
     - The requester drops its request during ``reg_rst_n``; the port
       ignores a request until it has seen it low.
     - ``resets`` (request held across ``reg_rst_n``)

Bench cases after sign-off
--------------------------

These cases were added to the bench after sign-off, from the interface
description and the reference model. Each row gives the case, what the bench
does with it and the run that holds it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 42 24

   * - #
     - case
     - what the bench does
     - covered by
   * - 24
     - A reset synchronizer whose first stage is stuck at 1 releases the
       core, or the register port, one edge early.
     - At every release of ``rst_n`` every ``_ready`` and ``res_valid`` must
       be low after the first three ``clk`` edges, and after the fourth the
       source and window streams must be ready (the anchor stream too if it
       offered a word). After every release of ``reg_rst_n``, ``reg_ack``
       must stay low through the thirteenth ``reg_clk`` edge, and a request
       open from the release must be acknowledged at exactly the fourteenth.
       A copy of the RTL with the stage stuck at 1, in either synchronizer,
       fails every run.
     - every run, ``resets`` (40 core and 48 port releases)
   * - 25
     - The lambda of a set is rewritten, with the write acknowledged, after
       an MB that names it has started and before its packet leaves.
     - That MB's packet must carry the old lambda's costs and the next
       field's packets the new one's, each packet differing from the other
       lambda's. The lambda register in ``mv_cost`` reloads only from the
       copy taken at the MB start, so inverting its load condition changes
       no output and this case cannot catch it. A copy that takes the lambda
       after the start fails the case.
     - ``regs``
   * - 26
     - ``GEOMETRY`` is written from 5 x 3 to 4 x 2 while two MBs are under
       way and their packets are held back (``STATUS`` reads 0).
     - The field's fifth MB must be placed at column 0 of row 1 and the next
       field must start at column 0 of row 0, with every packet as the model
       gives it at 4 x 2. The first three MBs read within columns where both
       widths agree, and the anchor stream waits for the write.
     - ``regs``
   * - 27
     - A lambda write meets the handshake of a descriptor that names its
       set, from four ``clk`` cycles before the third ``clk`` edge after the
       ``reg_clk`` edge that samples the write to three cycles after it.
     - Before that edge the packet must match the model with the old set,
       after it the written set, and at it either, as the interface
       description gives under Register port and Where requests meet. The
       simulation uses the written set at that edge.
     - ``regs``
   * - 28
     - ``MB_COUNT`` wrapping at 2^32.
     - Not simulated: the register is 32 bits, read-only and cleared only by
       ``rst_n``, so a wrap needs 2^32 packets, about 4.9 x 10^11 cycles.
       The bench reads the count exactly after fields, after ``reg_rst_n``
       and after BIST. An unbounded proof on the core-side register unit,
       from any count, shows that two reads differ by the packets sent
       between them modulo 2^32, and a cover reads 2^32 - 1 and then 0; a
       counter that stops at 2^32 - 1 fails both.
     - ``regs``, ``resets``, ``mbist`` (reads), ``make prove-mb-count-wrap``
   * - 29
     - ``reg_clk`` at every phase of ``clk``.
     - The register and reset runs take ``reg_clk`` at 10.03 ns, so its edges
       step through every phase of ``clk`` in 10 ps steps, coincident edges
       included, and the run fails if one is missed. Every acknowledge is
       placed at its exact edge, or within the one-edge window that the
       interface gives after a core reset release.
     - ``regs`` (requests at all 100 phases), ``resets`` (at 79)
   * - 30
     - ``test_mode`` at 1 with ``scan_en`` at 0.
     - With both resets asserted ``test_mode`` is set. The source and window
       streams must be ready after the second ``clk`` edge of the release,
       a register read right after the release must be acknowledged at its
       exact ``clk`` edge, and a 4 x 2 field must give the model's packets.
       The same then runs in functional use.
     - ``resets``

Speed grade 1200
----------------

The plan of the speed grade (the specification's section of that name) was
read by two reviewers who had no part in it, one on clocking, constraints
and ports, the other on implementation, SLVT, power and drop. They worked
from the plan, the grade's constraints and settings and its first routed
layout, which still had pins of its own. Each row gives the failing case
they ran or computed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - The bench fails at the grade's period. It toggles ``clk`` every
       ``period_ns / 2`` at a 1 ps precision, so ``+period_ns=0.8333``
       draws 417 ps half periods and ``clk`` runs at 834 ps, while
       ``race_write`` counts edges at 833.3 ps. After 38,590 cycles the
       ``regs`` run reports "descriptor 74 did not move at the edge -2
       cycles from the write", and sign-off's bench, gate-level ``regs``
       runs, coverage and mutants fail with it. The same bench passes at
       0.832, 0.834 and 1.0 ns.
     - high
     - Fixed at its cause in the bench: its time precision is 1 fs, so
       every delay that it computes from ``+period_ns`` is drawn exactly
       and ``clk`` runs at the 833.3 ps that its edge arithmetic assumes.
       Each run prints the period it drew, from its first and last rising
       edges. No check changed, and at 1.0 ns the FIGURE lines of 1.0 and
       1.1 are as before.
     - sign-off ``bench``, ``gatesim``, ``coverage`` and ``mutants`` on the
       grade at 0.8333 ns; the register run draws 833.300 ps over 40,089
       rising edges (runs/19_bench_clock.rst)
   * - 32
     - The grade does not keep 1.0's pins. The first layout's pins were
       placed from its own placement inside 1.0's bands, and sign-off's
       ``frozen`` found 595 pins moved (``desc_data[122]`` from y 113.676 to
       79.692 um) and 520 out of order.
     - high
     - Every signal pin is placed where 1.0's final layout has it
       (``flow/pins_released.tcl``, generated from 1.0's DEF by
       ``scripts/copy_pins.py``). With those pins the free placement put
       the result queue on the west side, and ``res_ready`` missed by 77 ps
       after the tree, so the queue is held in a region by its pins on the
       east edge.
     - sign-off ``frozen`` and ``slack`` on the grade
   * - 33
     - The comment on ``scan_en`` in the grade's constraints says the core
       flops see 832.9 ps from ``reg_clk``. The timer takes 800.1 ps for
       setup and the coincident edges for hold, and hold repair put about
       20 buffers on the ``scan_en`` tree, which 1.0's tree does not have.
     - low
     - The comment gives the timer's figures. The buffers stay, because
       an exception on ``scan_en`` that only the flow reads can't be held
       by the stage check, and shift timing at 10 ns has room for them.
     - sign-off ``slack`` in shift mode
   * - 34
     - The abstract is a drop-in for the floorplan only. The grade's ``clk``
       arrives 257.7, 195.0 and 161.0 ps after the pin at SS, TT and FF,
       against 342.6, 242.1 and 185.7 ps on 1.0, so a chip balanced for 1.0
       gives every ``clk`` input about 85 ps less setup at SS.
     - low
     - The integration notes give the grade's own figures and say that a
       chip balances its clock again when it changes grade.
     - ``make g1200-views`` figures against the integration notes
   * - 35
     - The tree builder chose SLVT buffers for the whole clock tree
       (2,021 cells, 26.5% of the grade's SLVT), where 1.0's tree is RVT,
       and clock power at TT grew 1.25 times against 1.2 for the rate.
     - medium
     - The plan budgets the SLVT share by role: the tree, then the filter
       lanes and the scorer. The total stays at 11.3%, under the 28% cap,
       so the tree keeps its buffers.
     - ``make check-slvt`` (clock tree row)
   * - 36
     - ``make check-slvt`` named each cell's unit from its instance name,
       so 80% of the cells and 97% of the SLVT fell in ``top`` and the
       filters' share could not be read.
     - medium
     - Cells without a unit name take the unit that their neighbours on
       shared nets weigh most (``scripts/unit_vote.py``, the same vote
       that colours the layout picture), and the clock tree has a row of
       its own.
     - ``make check-slvt``
   * - 37
     - The plan counted sixteen filter lanes as eight horizontal and eight
       vertical in each pipe, and split the late ends 327 and 298. The
       vertical filter has ten lanes a pipe, and the split is 416
       horizontal and 209 vertical.
     - low
     - The sixteen lanes are the horizontal filter's eight in each pipe,
       and the table gives 416 and 209.
     - ``make path-classes``
   * - 38
     - The plan's 54.6% starting utilization came from the first trial's
       netlist without SLVT.
     - low
     - The plan quotes the floorplan check on the grade's own netlist.
     - ``make g1200-check-floorplan-db``
   * - 39
     - The plan gave no power or drop at 1.2 GHz. The first layout drew
       143.5 mW, with 1.897% on VDD and 1.602% on VSS, so VSS grew faster
       than the power.
     - low
     - The plan gives the measured power and drop of the grade's layout.
     - sign-off ``power`` and ``ir`` on the grade

The reviewers also raised these, with no failing case:

- At 834 ps the register run sampled requests at 76 of the 100 ``clk``
  phases that row 29 asks for, and printed 97, because it binned the
  phases with the period it was given. With the bench drawing 833.3 ps,
  ``reg_clk`` at 10.03 ns reaches 98 of them. The grade's register run
  takes ``reg_clk`` at 10.0246 ns (``+reg_period_ns`` in its design
  description): twelve ``clk`` periods plus 25.0 ps, a step of 3% of
  ``clk``, prime to 100, so it reaches all 100 (runs/19_bench_clock.rst).
  The grade's reset run keeps 10.03 ns and reaches 81, as 1.0's reaches 79.
- The register handshake's synchronizers have 167 ps less to resolve in.
  The kit gives no metastability data, so no MTBF was computed for either
  grade.
- The 41.7 ps window binds only the registers on port paths, so it does not
  rule out useful skew inside the block. None was needed.
- The macro-enable and BIST runs of the own checks run the bench at 1 ns.
  Both count cycles on a netlist without delays, so the period does not
  change what they judge.
- Scan capture at speed is timed in neither grade, as for 1.0.

Compact derivative 1.3
----------------------

The derivative's floorplan plan (the specification, section Compact
derivative 1.3) was read before its first layout by two readers who had no
part in it, given only the requirements and the plan. Rows 40 to 45 come
from the work order, rows 46 to 53 from the readers.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 40
     - The floorplan check held every level to 54% starting utilization.
       The derivative's 1.1 scan netlist fills 67.9% of its core, and 54%
       would need a core of 33,581 um2, so the 20% smaller die and 54%
       can't both hold.
     - high
     - The check takes its target per level (``STARTING_UTILIZATION``):
       68% for the derivative, 54% for 1.0, 1.1 and 1.2, each within 2
       points.
     - the floorplan check on every level (``make check-floorplan``,
       ``g1200-check-floorplan``, ``compact-check-floorplan``)
   * - 41
     - A four-level release adds a layout and about 95 minutes of release
       bars to the 165 minutes of the last release run.
     - medium
     - The layouts run side by side, and the release bars run in two lanes
       (1.0 then 1.1, the grade then the derivative) beside the own checks.
       The release run of commit 958c4df took 147 minutes: 6 for the four
       layouts, then lanes of 72 plus 67 minutes each.
     - the four-level release run (runs/26_release.rst)
   * - 42
     - A die goal that is missed would leave the derivative open at
       release.
     - medium
     - The derivative's die is 27,451 um2 against 27,500, and sign-off's
       goals check judges it. In the release run of commit 958c4df,
       ``goals`` passed 3 of 3 on the derivative (``die_area_um2: 27451 (at
       most 27500)``), and the level gave ``SIGNOFF PASS``.
     - the release run (``goals``, runs/26_release.rst)
   * - 43
     - A smaller die has fewer DRC windows (21 x 14 = 294) and sign-off
       draws at least 59 of them a run, so 1.2's share (65%) needs several
       seeds, and the new pins sit on edge windows that 1.2's draws often
       missed.
     - medium
     - Seeds are drawn until the windows covered reach 65% of 294, with
       the west-edge pin window (0,12), which few seeds draw, among them.
       On the layout of commit 958c4df the default draw and seeds 90 (which
       draws (0,12)) and 1 to 6 passed and cover 191 windows (64.97%), a
       fraction of a window under the aim; ``make
       check-compact-undrawn-windows`` also checks (0,12) on its own.
     - ``scripts/drc_windows.py`` over the seeds' runs
       (runs/26_release.rst)
   * - 44
     - A fourth level's flow in CI, one after another, would take CI past
       its 20-minute aim.
     - medium
     - CI runs the three layouts' flows and the function checks as four
       lanes side by side. On a clean clone of commit 3e5dd92 with an empty
       HOME it passed in 383 s.
     - CI's log
   * - 45
     - A centred five-column bump pattern on the 200.8 um core puts its
       outer pads off the die.
     - high
     - The grid step fits as many 50 um columns as the core holds with
       every 16 um pad inside it: five on 1.0 (as before), four here, 12
       bumps in all. It stops if a pad has no M9 strap of its own net.
     - the grid step's pad list (``power_sources.toml``, checked against
       the sign-off configuration by ``make compact-gds``)
   * - 46
     - Scaled from 1.0, 18 of the 82 east pins (28 counting its keep-out)
       would face ``u_anchor_0``'s M1 to M4 obstruction across 1.08 um,
       with their port buffers' rows behind it.
     - high
     - The east pins lie from y = 30 to 48 um, below the anchor's
       keep-out, in 1.0's order.
     - sign-off ``frozen`` (pin order), the floorplan check (pin sides),
       0 router violations
   * - 47
     - Scaled from 1.0, about a dozen register pins would sit over the last
       forward window, not between the windows and the anchors.
     - low
     - The register pins lie from x = 121 to 150 um, between the two
       keep-outs.
     - sign-off ``frozen`` (pin order), the floorplan check
   * - 48
     - The plan's read wires under 60 um were unproven: each pipe reads
       both polarities of its row, 44 um apart, and the placer need not
       keep a pipe inside its band.
     - medium
     - None in the floorplan. Measured on the routed layouts
       (``make read-wires``), the longest read net is 75.0 um on the
       derivative and 71.5 um on 1.0 (71.5 um contradicts 1.0's own plan
       figure). Every read path meets timing at SS with the macros'
       typical views derated.
     - ``make read-wires``, sign-off ``slack``
   * - 49
     - The clock's insertion delay and the port registers' skew were
       assumed from 1.0, though ``u_anchor_0``'s clock pin is about 250 um
       from ``clk``.
     - low
     - The integration notes give the derivative's own latency from its
       views.
     - sign-off ``clocks``, ``make compact-views`` figures
   * - 50
     - The drop estimate scaled 1.1's figures by bumps per rail, but 1.1's
       rails do not follow that rule, and the outer columns stand 25 um
       from the core's edges. A reader's sheet model gave up to 2.8% on
       VDD.
     - high
     - The grid was frozen only after sign-off's drop on the first routed
       layout: 1.63% on VDD and 1.64% on VSS at the measured load, against
       2.4%. The fall-backs (shifting the pattern or swapping its nets)
       were not needed.
     - sign-off ``ir``
   * - 51
     - A target density of 0.70 leaves little room in the bins where the
       tree and hold buffers land after placement.
     - medium
     - Kept. Global route ended after eight extra iterations with three
       gcell edges over their derated capacity and none short of tracks,
       and the router left no violation.
     - global-route overflow, router violations
   * - 52
     - Delay cells freed for hold repair could slow paths at SS and raise
       the share of sub-x1 cells.
     - medium
     - Tried and dropped: with the delay cells, repair put 6,151 hold
       buffers in after the tree but left ``test_mode`` without its own
       port buffer and the register port's clock-gate enable 29 ps late at
       SS. The chains are ordered by clock gate instead, and the library
       list is 1.0's.
     - the trial's log (run record), ``make check-slvt``
   * - 53
     - The plan named no sign-off configuration, DRC, views or release for
       the level.
     - medium
     - The derivative has its own sign-off configuration with planted
       faults, views, own checks and a release target.
     - ``make compact-signoff``, ``make release``


Anchor store and quarter load
-----------------------------

These cases were found after release 1.3 had been signed off. Each is fixed
on every level.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 54
     - With fields of one row, ``GEOMETRY`` at 7 x 1 and the anchor words
       of MBs 0 to 20 sent, the block stores MBs 7 to 20 two row pairs
       ahead. Written to 4 x 1 while idle, MB 11 reads the word of MB 14,
       since each word was placed at the position that the old width gave
       it and read at the new width's. Widening from 4 to 6 makes MBs 8
       and 9 read addresses that no word was written to. No error is
       reported.
     - high
     - Each pair's words are written to addresses 0 up in the order they
       arrive, the address of each macro's last word is kept, and the reads
       walk the pairs in the same order, so MB ``m`` reads word ``m``
       whatever the geometry. Rows still end by the geometry in force when
       a word arrives, which only decides how the words are grouped into
       pairs.
     - ``direct`` (its last part narrows 7 x 1 to 4 x 1 and, after BIST,
       widens 4 x 1 to 6 x 1, with two row pairs stored ahead each time;
       the RTL before the fix fails it from packet 75)
   * - 55
     - The ``quarter`` run released a descriptor every 512 cycles, 22% of
       the full load of one MB every 114 cycles, so the share reported as
       quarter load was taken at 22%.
     - medium
     - The run releases a descriptor every 456 cycles, four full-load MB
       periods.
     - ``quarter``, the own power check on each final netlist
   * - 56
     - With the fixed RTL, timing repair after the tree took out the port
       buffers of five result outputs and drove ``scan_en`` through an
       inverter, on 1.0 and the compact derivative.
     - medium
     - Every level keeps its port buffers and their port nets out of
       repair, as the speed grade already kept its buffers.
     - the tree stage's port check (``flow/cts_post.tcl``)
   * - 57
     - Laid out again with the fixed RTL, 1.0 placed its pins from its own
       placement: 628 pins moved and 518 changed their order against the
       released abstract, which the speed grade copies and the derivative
       follows, so sign-off's ``frozen`` failed on the grade.
     - high
     - Every level places each signal pin where release 1.0's first layout
       has it (``flow/pins_released.tcl``), so all four keep the released
       abstract's pins and order.
     - sign-off ``frozen`` on 1.1 (pins and placement), the speed grade
       (pins and order) and the derivative (order), each against 1.0
