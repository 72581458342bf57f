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
