Tavistock-MD specification
==========================

Tavistock-MD scores the direct and interpolated prediction modes of one VC-1
interlaced B-field macroblock (MB) every 128 cycles at 1.0 GHz. For each MB it
interpolates the forward and backward reference fields along the vectors that
motion search found, forms the direct vectors from the co-located anchor MB,
measures every candidate prediction against the source with a sum of absolute
differences (SAD), adds a lambda-weighted vector cost and returns the cheapest
mode. It is one flat ASAP7 block of standard cells and eleven SRAM macros.
Ports, field layouts and registers are in the interface description
(doc/interface.rst); this page gives the operation, the exact arithmetic and
the implementation plan.

Data flow
---------

A descriptor enters through ``desc_in``, a one-entry buffer. ``mb_seq`` starts
the MB once its source MB, its window columns and its anchor word are stored
and a result slot is free, and then drives both interpolation pipes through
three passes of 38 cycles each. ``direct_mv`` reads the anchor word at the start
of the MB and has the direct vectors ready before pass 3. The pipes' 8-pixel
outputs go to ``sad_tree``, which reads the source word for the same position
from ``src_buf`` and accumulates up to five SADs a cycle. ``pred_buf`` keeps the
pass 1 predictions for the mixed-polarity averages of pass 2. After pass 3 the
nine SADs go to ``ranker``, which adds the vector costs from ``mv_cost``, keeps
the running minimum over one candidate a cycle, and packs the four result
beats into ``res_out``.

.. list-table:: Passes
   :header-rows: 1

   * - pass
     - both pipes read
     - SADs formed
   * - 1
     - polarity 0 at F0 and B0
     - F0, B0, avg(F0,B0); F0 and B0 are written to ``pred_buf``
   * - 2
     - polarity 1 at F1 and B1
     - F1, B1, avg(F1,B1), avg(F0,B1), avg(F1,B0)
   * - 3
     - polarity ``dir_pol`` at the direct vectors
     - direct = avg(DF,DB); skipped in the ranking when out of reach

Passes run back to back on the window ports: a pass issues 38 reads (19
reference rows, two reads a row) and the next pass starts in the following
cycle. MBs of a row, and the rows themselves, also follow back to back, so the
MB period is 114 cycles plus at most four of turnaround when the streams keep
up. This leaves about ten cycles of the 128 for fill stalls.

Schedule and sizes
------------------

LANES, the horizontal output width of a pipe, is 8. A 16-pixel block row needs
19 reference pixels (one left, two right, for the 4-tap filter), so each row is
read as two 16-pixel reads that together cover the 19 columns, compensated and
vertically filtered 10 columns a cycle, and horizontally filtered 8 columns a
cycle. The compensation and vertical stages are ceil(19 / ceil(16 / LANES)) =
10 wide. A pass streams 19 rows in 38 cycles, the first three rows priming the
vertical filter, and yields 32 output beats of 8 pixels.

The read path delivers 16 pixels a cycle, so a pass can never be shorter than
38 cycles. Ten lanes would give 114 cycles per MB against the 102.4 that
1024/LANES asks for, and six lanes would need outputs packed across rows. Eight
lanes meet 128 cycles with ten to spare; the trial synthesis record in runs/
gives the cell count that followed.

Latency from the descriptor handshake to the last result beat is about three
cycles of handshake and start, 114 of passes, the pipe depth, about 12 of SAD
and ranking and four beats of egress. The bench measures it; the limit is 160
cycles without contention.

Arithmetic
----------

Vectors and positions
~~~~~~~~~~~~~~~~~~~~~

Vectors are in quarter pixels. For an MB at column ``k`` and row ``r``, a
vector ``(vx, vy)`` into reference polarity ``q`` is first given the
opposite-polarity offset: when ``q`` differs from the current field's
polarity ``field_pol``, ``vy`` gains +2 (current field bottom, reference top)
or -2 (current field top, reference bottom), because the two fields of a frame
lie half a field row apart. Call the result ``ey``. Then

- ``ix = vx >>> 2``, ``fx = vx & 3``, ``iy = ey >>> 2``, ``fy = ey & 3``;
- prediction pixel ``(i, j)``, ``i`` the column and ``j`` the row, both 0 to
  15, is filtered from reference pixels at picture column
  ``X = 16k + ix + i + t`` and window row ``W = 8 + iy + j + u``, for taps
  ``t, u`` in -1, 0, +1, +2;
- ``X`` is clamped to 0 to ``16 * width_mb - 1`` (edge replication).

The window reach is ``ix`` from -47 to 46 and ``iy`` from -7 to 6, which keeps
``X`` within columns ``k-3`` to ``k+3`` and ``W`` within 0 to 31. In vector terms
``vx`` lies in -188 to 187 and ``ey`` in -28 to 27. A descriptor vector beyond
the reach is clamped: ``vx`` to its range, and ``ey`` to its range before the
offset is taken off again. The clamped vector is the one scored, costed and
returned. A direct vector beyond the reach is never clamped: the direct
candidate is marked invalid and skipped by the ranker.

Intensity compensation
~~~~~~~~~~~~~~~~~~~~~~

Each reference field (forward or backward, polarity 0 or 1) has its own
enable, scale and offset in the MB's parameter set. A reference pixel ``p`` is
compensated before filtering::

    c = enable ? clip((scale * p + offset + 32) >>> 6, 0, 255) : p

with ``scale`` unsigned 8 bits and ``offset`` signed 16 bits.

Bicubic filter
~~~~~~~~~~~~~~

The taps are VC-1's bicubic taps, with the half-pixel taps scaled to the same
gain of 64, so that every phase and both directions share one datapath:

.. list-table::
   :header-rows: 1

   * - phase
     - taps at -1, 0, +1, +2
   * - 0
     - 0, 64, 0, 0
   * - 1
     - -4, 53, 18, -3
   * - 2
     - -4, 36, 36, -4
   * - 3
     - -3, 18, 53, -4

The vertical filter runs first, on compensated pixels, and is rounded to 13
bits; the horizontal filter then runs on those values::

    v = sum over u of tap[fy][u] * c(X, W + u)       range -2040 to 18360
    m = (v + 4) >>> 3                                range -255 to 2295
    h = sum over t of tap[fx][t] * m(X + t)
    pred = clip((h + 256) >>> 9, 0, 255)

With both phases 0 this returns the compensated pixel exactly. The rounding is
the block's own and is not the decoder's reconstruction: the evaluator only
ranks modes, and the reconstruction loop downstream does the exact motion
compensation.

Averaging, SAD and vector cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An averaged prediction is ``(f + b + 1) >> 1`` per pixel, and the direct
prediction is the average of the two direct predictions. A SAD is the sum of
``|pred - src|`` over the 256 pixels (16 bits).

The vector cost of a component difference ``d`` (in quarter pixels) is
``bits(d) = 1`` for ``d = 0`` and ``2 * floor(log2 |d|) + 3`` otherwise. A
vector costs ``bits(vx - px) + bits(vy - py)`` against its direction's
predictor (``PF`` or ``PB``), using the clamped vector. Costs are

.. list-table::
   :header-rows: 1

   * - candidate
     - cost
   * - F0, F1
     - SAD + lambda * bits(Fq - PF)
   * - B0, B1
     - SAD + lambda * bits(Bq - PB)
   * - avg(Fa,Bb)
     - SAD + lambda * (bits(Fa - PF) + bits(Bb - PB))
   * - direct
     - SAD (no vector is coded)

Costs are 17 bits and never saturate inside the block.

Ranking
~~~~~~~

The candidates are visited in the order 0 to 8 of ``best_mode`` (F0, F1, B0,
B1, avg(F0,B0), avg(F1,B1), avg(F0,B1), avg(F1,B0), direct). The running
minimum takes a candidate only if its cost is strictly lower, so a tie goes to
the lower index. An invalid direct candidate is passed over. The compare and
select close in one cycle.

Direct vectors
~~~~~~~~~~~~~~

The co-located anchor word holds four vectors, each with its reference
polarity, and an intra flag.

1. Intra anchor: both direct vectors are (0, 0), and steps 2 to 4 are
   skipped.
2. Otherwise count the anchor vectors of polarity 1 (``n1``). The dominant
   polarity ``P`` is 1 for ``n1 >= 3``, 0 for ``n1 <= 1``, and ``field_pol``
   for ``n1 = 2``.
3. Take the vectors of polarity ``P`` and form, component by component, the
   median of four (``(a+b+c+d - max - min) >>> 1``), of three, or the mean of
   two (``(a+b) >>> 1``), as their number is 4, 3 or 2.
4. With ``bf = bfraction`` of the MB's parameter set,
   ``DF = (bf * mv + 128) >>> 8`` and ``DB = ((bf - 256) * mv + 128) >>> 8``
   for each component.
5. ``dir_pol`` is ``P``, or ``field_pol`` for an intra anchor. The direct
   candidate is valid exactly when both vectors, after the opposite-polarity
   offset for ``dir_pol``, lie within the reach.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - holds
   * - ``u_fwin_p{0,1}_{even,odd}``
     - ``fakeram_256x64``
     - forward window, polarity 0 or 1, even or odd 8-pixel words
   * - ``u_bwin_p{0,1}_{even,odd}``
     - ``fakeram_256x64``
     - backward window
   * - ``u_anchor_{0,1}``
     - ``fakeram_256x128``
     - anchor words of alternate pairs of MB rows
   * - ``u_src``
     - ``fakeregfile_64x64``
     - two source MBs of 32 words

Window ring
~~~~~~~~~~~

A direction's window is a ring of eight column slots. Columns are numbered
``n`` from 0 since reset or BIST, in the order they are sent, and column ``n``
lives in slot ``n mod 8``. MB number ``m`` (also counted from 0) is column
``m`` of the stream, because every MB has exactly one column, so MB ``m`` at
column ``k`` of its row reads columns ``m-3`` to ``m+3`` that lie within its row
(``m-k`` to ``m-k+width_mb-1``).

Word ``w = X >> 3`` of a row lies in bank ``w & 1`` (even or odd macro) of
slot ``(w >> 1)``'s column, and a window row ``W`` of slot ``s`` is at address
``{W[4:0], s[2:0]}``. A fill beat writes both banks of one polarity at the same
address.

Column ``n`` may be written once MB ``n-5`` has issued its last window read,
since column ``n-8`` in the same slot is read last by MB ``n-5``. MB ``m`` may
start once columns up to ``min(m+3, m-k+width_mb-1)`` are complete. At the
steady state column ``m+4`` fills during MB ``m``: polarity 1 during pass 1,
which reads polarity 0, and polarity 0 during pass 2. The last four MBs of a
row fill the next row's first four columns, so a row starts with no bubble. At
half the fill rate a held beat often waits for a whole pass of its polarity,
and the MB period stretches to about 184 cycles (the bench's ``stalls`` run).

A fill beat meets a read only on a polarity that the current pass reads; the
read wins, and ``win_fill`` holds the beat in a one-entry register with
``_ready`` low until it can write.

Anchor ping-pong
~~~~~~~~~~~~~~~~

Anchor words are stored by pairs of MB rows: pair ``p`` (two rows, or the
last row of a field of odd height alone) goes to ``u_anchor_{p mod 2}``, word
``i`` of the pair at address ``i``. Rows and fields are counted across fields
since reset or BIST as the words arrive, with the geometry in force at each
word, so after a ``GEOMETRY`` write a pair can hold rows of either width.
The address of each macro's last word is kept, and the reads walk the pairs
in the order written, one word per MB, so MB ``m`` reads anchor word ``m``
whatever ``GEOMETRY`` writes came between. Pair ``p`` may be written once
every word of pair ``p-2`` has been read. MB ``m`` may start once anchor
word ``m`` is stored, which the anchor stream's raster order makes a simple
count.

Source double buffer
~~~~~~~~~~~~~~~~~~~~

Source MB ``s`` is written to half ``s mod 2`` of ``u_src`` (address
``{s[0], beat}``) through the write port, once MB ``s-2`` has made its last
source read. The read port serves ``sad_tree``, 32 words a pass. Both ports
are clocked by ``clk``.

Every macro is enabled only in a cycle that reads or writes it.

Sequencing
----------

``mb_seq`` counts MBs (``m``), the MB position ``(k, r)``, columns done
reading, and result credits. ``desc_ready`` is high only when all of these
hold, so that the MB's first read follows within three cycles of the
handshake:

- the buffer in ``desc_in`` is empty;
- the current MB, if any, is in the last three read cycles of pass 3;
- the source MB ``m`` is complete;
- window columns up to ``min(m+3, m-k+width_mb-1)`` are complete in both
  directions;
- anchor word ``m`` is stored;
- a result credit is free (two credits: one for each packet that ``res_out``
  can hold, taken at MB start and returned when its last beat leaves);
- neither reset nor BIST is active, and ``desc_in``'s clock was running in the
  previous cycle.

Field parameters are taken from the set that the descriptor names, when the MB
starts. ``GEOMETRY`` is a single register, to be written only while idle.

Resets, clocks and test
-----------------------

``clk`` and ``reg_clk`` are asynchronous. The register handshake crosses them
as levels: ``reg_port`` holds address and data stable and raises a request
level, which ``csr`` synchronizes and acts on at its rising edge; ``csr``
answers with an acknowledge level and holds read data until the request
falls. Both synchronizers of ``csr`` and its edge detector reset to 1, so a
request can run only after a low level has been seen since the core's reset,
and a request held across a core reset never runs.

``reg_port`` synchronizes the core's reset state. A request that ``reg_port``
has taken completes with ``reg_err`` if that state shows reset at any time
from then until three cycles after the acknowledge: after taking the
acknowledge and data, ``reg_port`` waits three more ``reg_clk`` cycles and
returns ``reg_err`` if the core's reset state was seen in that time or since
the port took the request. A request raised while that state shows reset is
taken only after it clears. After ``reg_rst_n`` the port ignores a request
until it has sampled ``reg_req`` low. The register port's own reset is
released through ``reset_sync`` and then passes two more ``reg_clk`` flops
without asynchronous clear, so that its assertion reaches every flop of
``reg_port`` in the same cycle; ``reg_ack`` and ``reg_err`` are also held low
by the synchronizer's output flop, and no access starts once that flop shows
the reset.

Each reset is asserted asynchronously at its pin and released through its
own ``reset_sync``, whose two flops clear at once and set one after the other
on the clock. A third, plain flop after them drives the reset tree, so every
register sees the assertion at the same clock edge. The plain flop samples the
synchronizer's second flop, which the pin clears at once, or in ``test_mode``
the pin itself, so an assertion within its setup time is seen one edge later.
No other path runs from a reset pin to a register's data or to an output.
Every functional flop has a synchronous reset. The extra flop also lets
synthesis turn register enables into clock gates, which it refuses where a
reset comes from an asynchronous clear. While ``rst_n`` is asserted every root
clock gate is forced open, so every flop sees its reset. In ``test_mode`` the
reset synchronizers are bypassed, ``reg_port`` is clocked from ``clk`` through
``clock_mux``, and ``scan_en`` opens every clock gate, so shift runs on one
clock at 100 MHz. Scan is full, on 16 chains of lengths within 5% of each
other, stitched by location after placement; the synchronizers' asynchronous
flops stay off the chains.

Clock gating
------------

Root gates stand beside the clock entry, one for each group below. Each
enable is a register in ``mb_seq`` or ``csr`` set one cycle ahead of use and
ORed with the core reset. Further gates are inferred at synthesis from
register enables.

.. list-table::
   :header-rows: 1

   * - gate
     - units
     - open while
   * - ``fpipe``
     - forward ``interp_pipe``
     - an MB is in its passes or the pipe drains
   * - ``bpipe``
     - backward ``interp_pipe``
     - the same
   * - ``score``
     - ``pred_buf``, ``sad_tree``, ``mv_cost``
     - the same
   * - ``rank``
     - ``ranker``, ``res_out``
     - ranking runs or a packet is queued
   * - ``direct``
     - ``direct_mv``, ``anchor_store``
     - an anchor word can be written, or direct vectors are being formed
   * - ``fill``
     - both ``win_fill``
     - either window can take a column
   * - ``source``
     - ``src_buf``
     - the source can take a beat, or the scorer reads
   * - ``bist``
     - ``mbist``
     - BIST runs

``desc_in``, ``mb_seq``, ``csr`` and ``reg_port`` are not behind a root gate.
A stream's ``_ready`` is the AND of its unit's condition and the enable that
gates the coming clock edge (a register set in the previous cycle), so no
beat is taken while the unit's clock is stopped.

Further gates are instantiated by hand in the units on the free clock, in
front of registers that load only on an enable: the parameter sets, geometry,
acknowledge data and counter of ``csr``, the held descriptor of ``desc_in``,
the MB fields, commands and position of ``mb_seq``, and the request and answer
registers of ``reg_port``. Each enable is the load condition ORed with the
reset. With them 99.6% of the flops are behind a gate.

Memory BIST
-----------

``mbist`` runs March C- on all eleven macros together: write 0 up, read 0 and
write 1 up, read 1 and write 0 up, read 0 and write 1 down, read 1 and write 0
down, read 0 down, each over 256 addresses (64 for ``u_src``, which sees only
addresses below 64). Each wrapper compares its read data, one cycle later,
with the expected word and sets its own sticky fail bit. That is 2,560 access
cycles and a last compare, 2,561 cycles in all.

Floorplan and clocking
----------------------

The first scan netlist with inferred leaf gates has about 51,900 cells. Its
cells, taps and macros cover about 18,140 um2, of which the eleven macros
take 8,661 um2, so 54% starting utilization gives a core of 33,580 um2:
224.5 x 149.6 um at 1.5:1 (4,157 sites by 554 rows), inside a die of
226.6 x 151.7 um. The long edges face north and south.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north edge, from x = 31 um
     - forward windows p0 even (MY), p0 odd (R0), p1 even (MY), p1 odd (R0);
       each pair's pin edges face a 10 um channel, and the pairs stand back
       to back 1 um apart
   * - south edge, same x
     - backward windows, the same order mirrored in y
   * - band between the rows
     - both pipes, the sequencer and the descriptor input at the west end,
       the scorer and ranker toward the east
   * - south edge, x = 156 um
     - ``u_src``, pins west toward the scorer
   * - north-east corner
     - ``u_anchor_1`` (MY) and ``u_anchor_0`` (R0), pins facing a shared
       10 um channel that opens south
   * - west edge
     - ``fwin_``, ``desc_``, ``anc_``, ``src_``, ``bwin_`` from north to south,
       ``clk`` and ``rst_n`` at mid-height, on M4
   * - east edge
     - ``res_`` and ``scan_out``; north edge: ``reg_`` on M5

The read wires from each window row to its pipe stay under 60 um, because a
pipe sits directly inside the row it reads. Every macro has a 1 um hard
keep-out. Signals route on M1 to M7.

The supply grid has M1 and M2 rails, M5 straps every 5.4 um (every 1.08 um
over the macros, reaching their M4 supply pins), M6 straps every 5.4 um, M7
straps every 5.4 um and a full-core mesh of 2.0 um M8 and M9 straps every
6.0 um. Fifteen bumps stand on a 50 um checkerboard, VDD and VSS alternating,
in rows at the centre and 50 um either side, so the outer rows lie over the
window rows. Each bump feeds every strap of its net under its 16 um pad.
The limit of 3% at 1.25 times full-load power becomes 2.4% at the measured
full load, because a static drop scales with the current. Sign-off's power
of 119 mW counts both the macros' Liberty power and the specification's 5, 7
and 3 mW for each macro, so it is conservative for the drop. At that power
the mesh and the stack down to the macros were derived to drop about 1.55%
on VDD, and the whole sign-off run on commit 25fd781 measured 1.57% (11.0 mV)
on VDD and 1.20% (8.4 mV) on VSS. The derivation and the study behind the
strap widths are in the run records.

The clock enters at mid-height on the west edge. The eight root gates stand
in a column beside the clock pin, and the tree builder balances the gated
subtrees, the free registers and the macros' clock pins on one tree, with
clock wires estimated on M5. In the whole sign-off run on commit 25fd781 the
clock reaches the registers 342 ps after the pin on average at the slow
corner, with 43 ps of skew, and the port registers lie within 22 ps of
their mean. The register clock has
its own tree behind the clock select. In the flow the scan shift mode is
loaded beside the functional one from the clock tree on, so hold repair
covers both. The register port's 96 flops lead chain 15, so that a shift
from them into the earlier-clocked core flops is safe for hold.

Release 1.1: the channel
------------------------

The headend time-multiplexes about 30 channels through the block, and from
1.1 each result carries its MB's channel, so the stage downstream need not
track the descriptor order. Descriptor bits [127:122] (reserved in 1.0) hold
the channel, and beat 3 of the result returns it in bits [51:46]. Nothing
else at the ports or registers changes, and the cycles, latency, throughput,
reset and BIST behaviour are those of 1.0.

The channel travels with ``field_start``. ``desc_in`` holds it with the other
descriptor fields, ``mb_seq`` copies it into ``info_channel`` when the MB
starts, and ``ranker`` takes it at ``info_valid`` and packs it into beat 3.
The result queue already held the bits, as constant zeros. That is 18 new
flops behind the clock gates of their neighbours.

1.1 is made as an ECO on the routed layout of 1.0, not as a new layout. The
RTL and bench changes are patches in ``eco/`` that the build applies to a
copy of the sources, so that the 1.0 sources still rebuild the released
layout unchanged. The ECO's steps and figures are in the README and the
release note.

Speed grade 1200
----------------

Headends that need more channels per block take a faster part. At 1.2 GHz
the 128 cycles per MB serve about 38 channels of 1080i at 60 fields/s,
against about 32 at 1.0 GHz. The speed grade is 1.1's function laid out
anew with ``clk`` at 833.3 ps. Its ports, outline, pins and pin order are
1.0's, so either grade drops into the same chip floorplan. The port budgets
stay 450, 400 and 500 ps, because the logic and wires outside the block do
not get faster with the block's clock, so every port path has 167 ps less inside
the block than at 1.0 GHz. The register port and scan shift stay at
100 MHz, and the macro power counted for the drop scales with the clock
rate to 6.0, 8.4 and 3.6 mW.

1.1's routed layout was read at 833.3 ps before the first layout of the
grade: the ECO database with its extracted parasitics, the grade's
constraints and the slow corner (``make path-classes``). It misses by
123.7 ps, with 1,456 late endpoints and a TNS of 81.9 ns. No class stands
out by much. The whole design was closed at 1.0 GHz with 47 ps to spare,
and every class now misses by most of the 167 ps that the clock took away.

.. list-table::
   :header-rows: 1

   * - path class (endpoint)
     - worst
     - late ends
     - fix
   * - horizontal filter terms of both pipes (``u_horizontal``,
       ``main_term``, ``outer_term``, ``side_term``, ``result``)
     - -123.7 ps
     - 416
     - synthesis at 833.3 ps, SLVT, sizing
   * - vertical filter terms of both pipes
     - -112.8 ps
     - 209
     - synthesis at 833.3 ps, SLVT, sizing
   * - compensation products and sums (``u_compensate``)
     - -120.9 ps
     - 256
     - synthesis at 833.3 ps, SLVT
   * - SAD tree pairs, candidates and sums (``u_sad``)
     - -119.1 ps
     - 188
     - synthesis at 833.3 ps, SLVT
   * - vector cost (``u_mv_cost``)
     - -116.6 ps
     - 82
     - synthesis at 833.3 ps
   * - window read enables and slots (``u_read``)
     - -113.3 ps
     - 20
     - sizing, placement
   * - result data and queue pointer from ``res_ready``
     - -112.1 ps
     - 65
     - port buffer kept, sizing
   * - ``_ready`` outputs and clock gate enables from ports
     - -96.3 ps
     - 99
     - port buffers kept, sizing
   * - direct vectors (``u_direct``)
     - -91.8 ps
     - 29
     - synthesis at 833.3 ps
   * - sequencer, fills and ``MB_COUNT``
     - -103.3 ps
     - 21
     - synthesis at 833.3 ps

The fixes are implementation only. Synthesis at the new period rebuilds
the arithmetic for it, and the SLVT cells join both synthesis and timing
repair. The floorplan and the pins stay 1.0's, and every signal pin stands
where 1.0's final layout has it. No useful skew is planned, because the
port registers must stay within 5% of the period (41.7 ps) of their mean
clock arrival, and the classes inside the block miss by too little to pay
for it. A pipeline change is kept for a class that these cannot close.

Two trials set the rest. With LVT and RVT only, the worst path after the
tree still missed by 92 ps, and with SLVT by 36 ps. Held to 1.0's pins, the
placer put the result queue beside the ranker on the west side, and
``res_ready``, whose 450 ps input budget leaves about 330 ps inside the
block, crossed the die to it and missed by 77 ps. The result queue is
therefore held in a region of 24 x 44 um by its pins on the east edge.
With that, the layout meets 833.3 ps after the tree and at global route,
and its closest classes are the filter lanes, the SAD pairs and the
compensation products (the run records give each step).

The SLVT budget follows from the specification's 28% of cells, about
18,700 of the 66,800 cells after layout. The tree builder takes SLVT
buffers for the whole clock tree (about 2,100 cells), which the budget
gives first. Of the logic, the sixteen filter lanes (the horizontal
filter's eight in each pipe) have the first claim, because the
requirements name them as the place where the cap bites and they hold 416
of the 1,456 late ends; the vertical filter's ten lanes a pipe, the SAD
tree and the compensation come next. Repair takes SLVT only where a path
needs it, so the grade's layout uses 12.7%: the two pipes 10.3% and 9.7%
of their cells, the SAD tree 13.8%, the result queue 20.7%, and no other
unit over 17%. ``make check-slvt`` gives the share of every unit. The
combinational cells have no unit in their names, so each takes the unit of
its neighbours on shared nets, as ``scripts/unit_vote.py`` votes.

The grade's netlist needs no more room than 1.0's die gives it. The
floorplan check reads 54.4% starting utilization in 1.0's core, inside the
54% plus or minus 2 points, so the grade keeps 1.0's die (226.638 x
151.74 um, 34,390 um2), outline, pins and pin order, and its abstract fits
1.0's place in a chip floorplan. Its clock arrives earlier than 1.0's, so
a chip balances its tree again when it changes grade, from the figures in
the integration notes.

At 1.2 GHz the block draws about 144 mW in sign-off's power, against 119 mW
at 1.0 GHz, since the macro allowances and the switching scale with the
clock. 1.0's grid holds the drop under the 2.4% that the specification
allows at the measured load (the README gives the figures of the release
run).

The bench draws every delay at a 1 fs precision, so ``+period_ns=0.8333``
runs ``clk`` at exactly 833.3 ps, the period that its edge arithmetic and
the grade's constraints assume; each run prints the period it drew. The
grade's register run takes ``reg_clk`` at 10.0246 ns, twelve ``clk`` periods
plus 25 ps, so that its requests meet ``clk`` at every one of its 100
phases.

Compact derivative 1.3
----------------------

A chip that takes the block at 1.0 GHz pays for every square micron of its
outline. The compact derivative (level ``tavistock_compact``) is 1.1's
function, ports, registers and cycles with ``clk`` at 1.0 GHz, laid out anew
from synthesis in a die at least 20% smaller than 1.0's 34,390 um2. 1.0,
1.1 and 1.2 keep their own layouts.

Outline
~~~~~~~

The die stays 1.5:1 with its long edges north and south, and keeps 1.0's
four rows of margin (1.08 um) between die and core. The largest such die
under 27,500 um2 on the site (0.054 um) and row (0.27 um) grid has 493 rows
and 3,718 sites:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - compact
   * - die
     - 226.638 x 151.74 um, 34,390 um2
     - 202.932 x 135.27 um, 27,451 um2 (20.2% less)
   * - core
     - 224.478 x 149.58 um, 33,577 um2
     - 200.772 x 133.11 um, 26,725 um2
   * - core aspect
     - 1.501
     - 1.508
   * - starting utilization (scan netlist, taps, macros)
     - 54% (18,140 um2)
     - about 68%
   * - band between the window rows
     - 65.6 um
     - 49.1 um

One more row (494) with 1.5 times its height in sites gives 27,556 um2,
over the goal. The floorplan check takes its utilization target per level
(``STARTING_UTILIZATION``): 68% plus or minus 2 points here, 54% for 1.0,
1.1 and 1.2.

Macros
~~~~~~

The macros keep 1.0's arrangement, scaled to the new core in x by the same
formula as 1.0 (positions of a planned 216 um core, channels unscaled), so
the data flow and the reasons of the 1.0 floorplan still hold. Positions
are of the lower-left corner, in die coordinates:

.. list-table::
   :header-rows: 1

   * - macro
     - place (um)
     - orientation
   * - forward windows p0 even, p0 odd, p1 even, p1 odd
     - x = 28.97, 55.69, 73.41, 100.13, on the north edge (y = 92.16)
     - MY, R0, MY, R0
   * - backward windows, the same order
     - the same x, on the south edge (y = 1.08)
     - R180, MX, R180, MX
   * - ``u_anchor_1``, ``u_anchor_0``
     - x = 158.41 and 185.13, against the north edge (y = 50.16)
     - MY, R0
   * - ``u_src``
     - x = 140.51, on the south edge
     - R0

Each window pair faces a 10 um channel and the pairs stand back to back
1 um apart, as in 1.0. Each pipe sits in the band directly inside the row
it reads, so the read wires from a window's pins to its pipe's slot
registers stay under 60 um, as in 1.0 (the band is 49 um high, and the pins
face the channels that open into it). The alignment muxes of each pipe read
both polarities of its row, whose channels stand 44 um apart, so the
longest read wire is measured on the routed layout. The scorer sits east of the pipes between the
anchors and ``u_src``, whose pins face west toward it. The anchors' shared
channel opens south into the scorer's area. Every macro keeps its 1 um hard
keep-out.

Pins
~~~~

Every signal pin keeps its edge, its layer and its order along the edge
from 1.0's final layout, so the derivative's pin order is 1.0's. Its place
along the edge is scaled from 1.0's core to the new one and put on the
track grid at least two tracks (0.096 um) from its neighbour
(``scripts/copy_pins.py --die``, which writes ``flow/pins_compact.tcl``).
The west edge holds 606 pins in 116.6 um, and ``clk`` lands at y = 70.19 um
(the core's middle is 67.64 um).

Two edges are given a band of their own, because plain scaling would put
pins against a macro. ``u_anchor_0`` stands on the east edge from y = 50.16
um up, and scaled, 18 of the 82 east pins (28 counting its keep-out) would
face its M1 to M4 obstruction across 1.08 um. The ``res_`` and ``scan_out`` pins therefore
lie from y = 30 to 48 um, below its keep-out, where the result queue and
its port buffers have free rows. The 86 register pins on the north edge lie
from x = 121 to 150 um, between the keep-outs of the last forward window
(117.85 um) and ``u_anchor_1`` (157.41 um).

Grid and bumps
~~~~~~~~~~~~~~

The grid is 1.0's: the straps have fixed pitches, so only their count
changes. The bumps keep the 50 um checkerboard and their 16 um pads, and
the grid step fits as many columns as the core holds with every pad inside
it, centred. 1.0's 224.5 um core holds five columns. The new core (200.8
um) holds four (5 x 50 um plus a pad would need 216 um), so a centred
five-column pattern would put its outer pads off the die. The 12 bumps
stand at x = 26.47, 76.47, 126.47 and 176.47 um and y = 17.64, 67.64 and
117.64 um: six for VDD and six for VSS, against 1.0's eight and seven. The
grid step stops if a pad has no M9 strap of its own net under it.

At the same load a static drop scales with the current each bump carries.
1.1 measured 1.57% on VDD and 1.20% on VSS at 119.1 mW with fifteen bumps,
so the same load through twelve gives about 1.57 x 8/6 = 2.09% on VDD and
1.20 x 7/6 = 1.40% on VSS, against the specification's 2.4% at the
measured load. The shorter distances of the smaller die are not counted,
since the drop sits mostly under the pads. The grid is frozen only once
sign-off's drop on the first routed layout is below 2.4%.

That estimate is weak in two ways. 1.1's rails do not follow it (VSS, with
fewer bumps, dropped less than VDD), and the outer columns stand 25.4 um
from the core's east and west edges against 12 um in 1.0, so the corners
are farther from a bump of each net. If the first layout misses, the
pattern can shift by up to 17 um in x and 9 um in y and its checkerboard
can swap nets, so that VDD bumps stand over the anchors and the scorer,
which draw the most current; more bumps do not fit.

Clock
~~~~~

``clk`` enters on the west edge at mid-height as in 1.0, and the root clock
gates stand in a column beside the pin (``flow/cts_pre.tcl`` finds them by
query). The tree builder balances the gated subtrees, the free registers
and the macros' clock pins on one tree, with clock wires estimated on M5.
The register clock has its own tree behind the clock select, as in 1.0,
with ``reg_clk`` on the north edge among the register pins. The die is 24 um
narrower, but ``u_anchor_0``'s clock pin still lies about 250 um (Manhattan)
from ``clk``, so the insertion delay and the port registers' skew are taken
from the tree's reports and sign-off, not assumed.

Placement density and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

The free rows are the core less the macros (8,661 um2) and their keep-out
rings (about 1,300 um2), about 16,760 um2. 1.0's scan netlist and taps
(9,479 um2; 1.1 adds 18 flops and about 70 cells) cover 57% of them. In
1.0 the cell area grew by 11% from the scan netlist to the routed layout,
the tree and the 7,762 hold buffers included, which here gives about 63% of
the free rows. The placer spreads the scan netlist to a target density of
0.70, so that the growth after placement lands in bins that still have room.
Global-route overflow and the legalizer's moves after hold repair show
whether it does.

Most hold buffers of 1.0 and 1.1 sit on scan hops (a flop's output to the
next flop's scan input), which the flow times in both modes and repairs to
an 18 ps margin at the fast corner. Read from 1.1's final netlist
(``scripts/area_classes.py``), 5,738 of its 8,626 hold buffers are on such
hops, and 98% of those on hops between flops of different leaf clock nets.
A hop under one leaf net almost never needs one (0.017 buffers a hop), so
the cause is the skew between two branches of the tree, not the scan
input's hold time. The chains are stitched by place before the tree is
built, and 53% of 1.1's hops cross from one clock gate's flops to
another's. The derivative's stitcher (``SCAN_ORDER = gate``) walks each
gate's flops in a run within each sweep, which keeps the chains' bands,
lengths and order of sweeps. It keeps the 18 ps margin, and the internal
hold handed over at FF must stay at least 1.0's +13.8 ps.

Freeing the kit's delay cells (``HB1xp67`` to ``HB4xp67``) for hold repair
was tried first. It cut the buffers after the tree from 7,406 to 6,151 in
the same die, but left ``test_mode`` without a port buffer of its own and
the register port's clock-gate enable 29 ps late at SS, so the library list
stays 1.0's.
