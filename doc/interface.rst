Tavistock-MD interface
======================

Tavistock-MD is seen from outside through six valid/ready streams on ``clk``,
a four-phase register port on ``reg_clk``, two resets and the scan ports.
This page gives every port, every field and every register, and the outcome
wherever two requests can meet on one address or resource. The arithmetic
behind the result fields is in the specification (doc/spec.rst).

Ports
-----

Every stream moves one beat when ``_valid`` and ``_ready`` are both high at a
rising edge of ``clk``. A source may raise ``_valid`` at any time and must then
hold it and the data until the beat moves. The block never makes ``_ready``
depend on ``_valid`` of the same stream in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asserted asynchronously
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 128
     - west
     - motion-search descriptor, one beat per MB
   * - ``src_valid``, ``src_ready``, ``src_data``
     - in, out, in
     - 1, 1, 64
     - west
     - source pixels, 32 beats per MB
   * - ``fwin_valid``, ``fwin_ready``, ``fwin_data``
     - in, out, in
     - 1, 1, 128
     - west
     - forward reference window fill, 64 beats per column
   * - ``bwin_valid``, ``bwin_ready``, ``bwin_data``
     - in, out, in
     - 1, 1, 128
     - west
     - backward reference window fill, 64 beats per column
   * - ``anc_valid``, ``anc_ready``, ``anc_data``
     - in, out, in
     - 1, 1, 128
     - west
     - anchor vectors, one beat per anchor MB
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 64
     - east
     - result packet, four beats per MB
   * - ``reg_clk``
     - in
     - 1
     - north
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - north
     - register port reset, active low, asserted asynchronously
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - north
     - register request level, write select, byte address, write data
   * - ``reg_ack``, ``reg_rdata``, ``reg_err``
     - out
     - 1, 32, 1
     - north
     - acknowledge level, read data, error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - west
     - scan shift enable and test mode; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - west, east
     - one bit per scan chain

Timing at the ports, for the integrator: inputs on ``clk`` arrive 450 ps
(``desc_``, ``anc_``, ``res_ready``) or 400 ps (``src_``, ``fwin_``,
``bwin_``) after the clock, outputs are needed 500 ps before the next edge,
and the register port has 5 ns each way on ``reg_clk``. These count from the
mean clock arrival at the port registers.

Descriptor
----------

Vectors are in quarter pixels, two's complement. Horizontal components are
11 bits (-1024 to 1023), vertical components 9 bits (-256 to 255) in field
rows. ``F0`` is the best forward vector into the forward reference field of
polarity 0 (top), ``F1`` into polarity 1 (bottom), and ``B0``, ``B1`` the
same for the backward reference. ``PF`` and ``PB`` are the coder's vector
predictors for the two directions.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [10:0], [19:11]
     - ``f0_x``, ``f0_y``
     - forward vector, polarity 0
   * - [30:20], [39:31]
     - ``f1_x``, ``f1_y``
     - forward vector, polarity 1
   * - [50:40], [59:51]
     - ``b0_x``, ``b0_y``
     - backward vector, polarity 0
   * - [70:60], [79:71]
     - ``b1_x``, ``b1_y``
     - backward vector, polarity 1
   * - [90:80], [99:91]
     - ``pf_x``, ``pf_y``
     - forward predictor
   * - [110:100], [119:111]
     - ``pb_x``, ``pb_y``
     - backward predictor
   * - [120]
     - ``field_start``
     - 1 on the first MB of a field
   * - [121]
     - ``param_set``
     - field parameter set used by this MB (0 or 1)
   * - [127:122]
     - ``channel``
     - 1.1: the headend's channel of this MB (0 to 63), returned with its
       result. Reserved and ignored in 1.0.

The block counts MB positions itself. After ``rst_n``, after memory BIST,
and after the last MB of a field (column ``WIDTH - 1`` of row ``HEIGHT - 1``)
the next MB is column 0 of row 0. ``field_start`` must be 1 exactly on that MB.
A descriptor whose ``field_start`` disagrees with the counted position is
processed at the counted position and reported with ``seq_error`` set.

Source
------

A source MB is 16 x 16 pixels sent in 32 beats, in raster order: beat ``2j``
holds pixels 0 to 7 of row ``j`` and beat ``2j+1`` pixels 8 to 15. Pixel ``i``
of a beat is bits ``[8i+7:8i]``. Source MBs are sent in the same order as the
descriptors, one per MB, and the stream runs on across rows and fields.

Window fill
-----------

Each direction's window is filled one column at a time. A column is 16 pixels
wide and 32 field rows tall, for each of the two reference polarities. Column
``c`` of MB row ``r`` holds picture columns ``16c`` to ``16c+15`` and field rows
``16r-8`` to ``16r+23``. Rows outside the field must carry the nearest field
row (top or bottom edge replicated by the source). Columns are sent in raster
order, column 0 to ``WIDTH - 1`` of row 0, then of row 1, and so on, running
on across fields with no gap. Columns left or right of the picture are never
sent: the block replicates the edge pixel.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - beat of a column
     - contents
   * - 0 to 31
     - window rows 0 to 31 of reference polarity 1
   * - 32 to 63
     - window rows 0 to 31 of reference polarity 0

Bits [63:0] of a beat are pixels 0 to 7 of the column row and bits [127:64]
pixels 8 to 15, pixel ``i`` of each half at ``[8i+7:8i]`` within it.

While ``_ready`` is high the source must deliver a polarity's 32 beats at one
a cycle to hold the throughput. The block accepts a column only when its ring
slot is free (column ``n`` after MB ``n-5`` has issued its last window read,
counting columns and MBs from 0 since reset or BIST). A source that delivers
at half rate stretches the MB period, as the specification gives.

Anchor vectors
--------------

One beat per MB of the anchor field, in raster order, running on across rows
and fields. The anchor beat for an MB must be sent at or before the
descriptor of the MB at the same position, because that descriptor is not
accepted until its anchor word is stored. The MBs read the words in the
order sent, one each, whatever ``GEOMETRY`` writes come between. The block
takes words by pairs of rows, counted with the geometry in force as each
word arrives, and takes a word of pair ``p`` only once every word of pair
``p-2`` has been read, so it holds at most two pairs of rows that no MB has
started.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [32v+10:32v]
     - ``a{v}_x``
     - horizontal component of anchor vector ``v`` (0 to 3), quarter pixels
   * - [32v+19:32v+11]
     - ``a{v}_y``
     - vertical component of anchor vector ``v``
   * - [32v+20]
     - ``a{v}_pol``
     - reference polarity of anchor vector ``v``
   * - [127]
     - ``intra``
     - the anchor MB is intra coded; its vectors are ignored
   * - all others
     - reserved
     - ignored

Result packet
-------------

Four beats per MB, beat 0 first, in descriptor order. Unused bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - beat
     - bits
     - field
     - meaning
   * - 0
     - [3:0]
     - ``best_mode``
     - 0 F0, 1 F1, 2 B0, 3 B1, 4 avg(F0,B0), 5 avg(F1,B1), 6 avg(F0,B1),
       7 avg(F1,B0), 8 direct
   * - 0
     - [20:4]
     - ``best_cost``
     - SAD plus vector cost of the best mode
   * - 0
     - [21]
     - ``direct_valid``
     - the direct candidate was scored
   * - 0
     - [22]
     - ``anchor_intra``
     - the co-located anchor MB was intra
   * - 0
     - [23]
     - ``field_start``
     - copy of the descriptor bit
   * - 0
     - [24]
     - ``seq_error``
     - ``field_start`` disagreed with the counted position
   * - 0
     - [31:25]
     - ``mb_x``
     - MB column
   * - 0
     - [38:32]
     - ``mb_y``
     - MB row
   * - 1
     - [10:0], [19:11], [20]
     - ``fwd_x``, ``fwd_y``, ``fwd_pol``
     - forward vector of the best mode and its reference polarity
   * - 1
     - [31:21], [40:32], [41]
     - ``bwd_x``, ``bwd_y``, ``bwd_pol``
     - backward vector of the best mode and its reference polarity
   * - 1
     - [42], [43]
     - ``fwd_used``, ``bwd_used``
     - the best mode uses that direction
   * - 2
     - [15:0]
     - ``cost_fwd``
     - lower of the F0 and F1 costs, saturated at 65535
   * - 2
     - [31:16]
     - ``cost_bwd``
     - lower of the B0 and B1 costs, saturated
   * - 2
     - [47:32]
     - ``cost_avg``
     - lowest of the four averaged costs, saturated
   * - 2
     - [63:48]
     - ``cost_direct``
     - direct cost, saturated; 65535 when ``direct_valid`` is 0
   * - 3
     - [10:0], [19:11]
     - ``dir_fwd_x``, ``dir_fwd_y``
     - direct forward vector as computed, never clamped
   * - 3
     - [30:20], [39:31]
     - ``dir_bwd_x``, ``dir_bwd_y``
     - direct backward vector
   * - 3
     - [40]
     - ``dir_pol``
     - reference polarity of both direct vectors
   * - 3
     - [41]
     - ``dir_out_of_reach``
     - a direct vector lies beyond the window reach
   * - 3
     - [45:42]
     - ``clamped``
     - F0, F1, B0, B1 (bit 42 upwards) were clamped to the window reach
   * - 3
     - [51:46]
     - ``channel``
     - 1.1: copy of the descriptor's ``channel``. 0 in 1.0.

Vectors of the best mode in beat 1 are the clamped ones that were scored. For
the direct mode they are the direct vectors with ``dir_pol`` as polarity. A
direction that the best mode does not use is sent as zeros (vector, polarity
and its ``_used`` bit). A direct vector that does not fit its field (an anchor
vector of -1024 at ``bfraction`` 0 gives a backward vector of +1024) carries its
low bits; such a vector is always out of reach.

Register port
-------------

The requester sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and then raises
``reg_req``, holding all four until ``reg_ack`` rises. The block raises
``reg_ack`` with ``reg_rdata`` and ``reg_err`` valid, and holds them until
``reg_req`` falls, after which it lowers ``reg_ack``. A new request may be
raised once ``reg_ack`` is low. Inputs are sampled on the rising edge of
``reg_clk`` and outputs change only there. ``reg_clk`` may stop low between
accesses while both resets are high.

``reg_err`` is 1 for an address that no register holds (all 16 bits must
match a register's address), and for an access that was under way when the
core reset asserted (see Resets). An access with ``reg_err`` set changes no
register and returns read data 0. Reserved bits and write-only fields read 0,
and a write to a read-only register is ignored without an error. A write
returns the register's previous value in ``reg_rdata``.

Without a core reset, one access takes at least eleven ``reg_clk`` cycles:
``reg_ack`` rises six edges after the edge that samples ``reg_req`` high, and
falls three edges after the edge that samples it low. These counts hold at
every phase of ``reg_clk`` against ``clk``. An access that a core reset
completes with ``reg_err`` can be shorter: ``reg_ack`` rises four to six edges
after the sampling edge and falls one to three edges after the edge that
samples ``reg_req`` low. A write takes effect in the core at the third or
fourth rising edge of ``clk`` after the ``reg_clk`` edge that samples
``reg_req`` high, the synchronizer deciding which, so it is in place long
before ``reg_ack`` rises. A read returns the register as it stands at that
edge.

A request is not taken while the port or the core is leaving reset, and
``reg_ack`` then rises six edges after the edge that does take it. After
``reg_rst_n`` rises, the first ``reg_clk`` edge that can take a request is the
eighth. After ``rst_n`` rises, the core leaves reset at the third ``clk`` edge,
and the first ``reg_clk`` edge that can take a request is the third or fourth
after that ``clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - address
     - register
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5441_564D
   * - 0x0004
     - ``GEOMETRY``
     - RW
     - [6:0] ``width_mb`` (4 to 120, reset 120), [14:8] ``height_mb``
       (1 to 64, reset 34)
   * - 0x0008
     - ``CONTROL``
     - WO
     - [0] ``bist_start``: writing 1 asks for memory BIST
   * - 0x000C
     - ``STATUS``
     - RO
     - [0] ``idle``, [1] ``bist_busy``, [2] ``bist_done``, [3] ``bist_pass``,
       [4] ``bist_refused``
   * - 0x0010
     - ``BIST_FAIL``
     - RO
     - [10:0] one bit per macro: ``u_fwin_p0_even``, ``u_fwin_p0_odd``,
       ``u_fwin_p1_even``, ``u_fwin_p1_odd``, ``u_bwin_p0_even``,
       ``u_bwin_p0_odd``, ``u_bwin_p1_even``, ``u_bwin_p1_odd``,
       ``u_anchor_0``, ``u_anchor_1``, ``u_src``
   * - 0x0014
     - ``MB_COUNT``
     - RO
     - result packets since ``rst_n``, each counted at the ``clk`` edge after
       its last beat moves, wrapping at 2^32. BIST and ``reg_rst_n`` leave it
       counting.
   * - 0x0100 + 0x20s
     - ``FIELD[s]``
     - RW
     - [0] ``field_pol`` (0 top, 1 bottom), [15:8] ``bfraction`` (in 1/256),
       [23:16] ``lambda``
   * - 0x0104 + 0x20s
     - ``IC_F0[s]``
     - RW
     - [0] ``enable``, [15:8] ``scale`` (64 is unity), [31:16] ``offset``
       (two's complement, 1/64 pixel)
   * - 0x0108 + 0x20s
     - ``IC_F1[s]``
     - RW
     - as ``IC_F0``, forward reference polarity 1
   * - 0x010C + 0x20s
     - ``IC_B0[s]``
     - RW
     - as ``IC_F0``, backward reference polarity 0
   * - 0x0110 + 0x20s
     - ``IC_B1[s]``
     - RW
     - as ``IC_F0``, backward reference polarity 1

Parameter sets reset to ``field_pol`` 0, ``bfraction`` 128, ``lambda`` 4 and
every compensation disabled with scale 64 and offset 0. ``s`` is 0 or 1.

Memory BIST
-----------

Writing 1 to ``CONTROL.bist_start`` starts memory BIST if the block is idle
(``STATUS.idle``): no descriptor held, no MB in flight, no result queued and
every fill stream at a column, MB or word boundary. Otherwise the start is
refused: ``bist_refused`` is set and nothing else changes. An accepted start
clears ``bist_done``, ``bist_pass``, ``bist_refused`` and ``BIST_FAIL`` and sets
``bist_busy``. The start is judged on the state before the ``clk`` edge at
which the write takes effect, where a descriptor taken at that edge counts and
a fill beat does not. ``bist_busy`` rises at the next edge, and fill beats
taken at either edge are discarded. BIST runs March C- over all eleven
macros at once, and ``bist_busy`` is high for exactly 2,561 cycles (2,560
accesses and a last compare). At the end ``bist_busy`` clears, ``bist_done``
sets and ``bist_pass`` is 1 if no macro failed.

While BIST runs every stream's ``_ready`` and ``res_valid`` are 0. Afterwards
the contents of every macro are invalid and every counter behind the streams
is back at its reset value: the next descriptor is column 0 of row 0 of a new
field, and every fill stream (source, both windows, anchor) must start again
from the beginning of that field, with none of the beats that were sent
before the start. A descriptor or fill beat that is still offered when BIST
starts waits and is taken as the first of the new field. While
``bist_busy`` reads 1, its source may lower ``_valid`` or change the beat.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum low time
     - what it does
   * - ``rst_n``
     - 50 ns
     - Clears all core state: counters, queues, the held descriptor, MBs in
       flight, BIST and the registers of ``csr``. Every stream's ``_ready``
       goes low within two ``clk`` edges of the assertion and ``res_valid``
       within three, and they stay low until the fourth ``clk`` edge after the release. At that edge
       ``src_ready``, ``fwin_ready`` and ``bwin_ready`` rise, and so does
       ``anc_ready`` if ``anc_valid`` was high in the cycle before it.
       ``desc_ready`` follows once the first MB's fills are stored. A beat
       that moves at either of the two edges after the assertion is lost
       with the rest, so a source restarts its stream only after them. The
       register port keeps running.
   * - ``reg_rst_n``
     - 60 ns
     - Clears ``reg_port`` only. ``reg_ack`` and ``reg_err`` go low at the
       first ``reg_clk`` edge after the assertion. A request that the port
       samples at that edge may still start, and a write then lands at most
       once. None starts at a later edge. After the release the first request
       is taken at the eighth ``reg_clk`` edge, so ``reg_ack`` stays low
       through the thirteenth. The core and its registers keep running.

Both minimum times include five ``reg_clk`` periods, so that the core's reset
state is seen in the ``reg_clk`` domain and the synchronizers of both
directions of the handshake are cleared. Inputs must not be relied on to
transfer in the cycle of the release. Edges are counted from the first edge
after the release, and a release within the setup time of an edge may be
seen one edge later.

Test mode
---------

``scan_en`` and ``test_mode`` are 0 in functional use. ``scan_en`` at 1 shifts
the scan chains and opens every clock gate. ``test_mode`` at 1 with
``scan_en`` at 0 is the capture setting of scan test, in which the block works
as in functional use with two differences:

- The register port runs on ``clk`` and ``reg_clk`` is not used. ``reg_ack``
  then rises nine ``clk`` edges after the edge that samples ``reg_req`` high,
  and falls six edges after the edge that samples it low.
- Both resets are released without their synchronizers. The core leaves reset
  at the first ``clk`` edge after ``rst_n`` rises, so the source and window
  streams' ``_ready`` rise at the second edge. The register port can take
  its first request at the sixth ``clk`` edge after ``reg_rst_n`` rises, and
  at the fourth after ``rst_n`` rises.

Assertion of either reset acts as in functional use, and the clock gates
take only ``scan_en``. Change ``test_mode`` only while both resets are
asserted, because it switches the register port's clock.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - window fill beat and window read on one macro in one cycle
     - the read wins; the fill beat is held inside and written in a later
       cycle, and ``_ready`` stays low until it is. Reads and fills never
       touch the same slot, so the order is free.
   * - source fill and source read
     - separate ports of the two-port macro, into different halves; free
   * - anchor fill and anchor read
     - different macros while rows are being processed; free
   * - register write to a parameter set and a descriptor naming that set
     - each MB uses the set as it stands when the MB starts, which is when
       its descriptor leaves the block's one-entry buffer. A write that
       completes (``reg_ack`` seen) before the descriptor is sent is used; a
       write that overlaps it may or may not be. Software writes the set
       that the next field will name. In ``clk`` edges, the descriptor
       leaves the buffer at the edge after its handshake, so a write that
       takes effect (see Register port) at or before the handshake edge is
       used and a later one is not. A write whose third ``clk`` edge is the
       handshake edge, counted from the ``reg_clk`` edge that samples its
       request, may go either way.
   * - register write to ``GEOMETRY``
     - taken at once, as any write. Positions are counted on as each MB
       starts, so from the next MB start on rows and fields wrap at the new
       width and height. Each read pass issued afterwards replicates edges
       by the new width, even for an MB that started before. Anchor words
       stored before the write are read by the MBs that follow, in the
       order sent. Write it only while ``STATUS.idle`` is 1. In the middle
       of a field, the new width and height must exceed the next MB's
       column and row.
   * - ``bist_start`` while not idle
     - refused with ``bist_refused``; traffic goes on unchanged
   * - ``bist_start`` while BIST runs
     - ``STATUS.idle`` reads 1, so BIST starts again and runs 2,561 cycles
       from the new start
   * - descriptor or fill beat while BIST runs
     - not accepted (``_ready`` low)
   * - register access during BIST
     - served normally
   * - request under way when ``rst_n`` asserts
     - completes with ``reg_err`` = 1 if the reset asserts before ``reg_port``
       takes the acknowledge (three ``reg_clk`` cycles before ``reg_ack``
       rises). In those last three cycles ``reg_err`` may be 0 or 1; the
       access was done and the reset then clears the register as any other.
   * - request raised while the core is in reset
     - not acknowledged until the core is out of reset, then served
       normally. The port sees the reset only two or three ``reg_clk`` edges
       after the assertion, and a request that it samples before then is
       under way at the assertion, as in the row above.
   * - request open when ``reg_rst_n`` asserts
     - a write may take effect, at most once; ``reg_ack`` drops. The
       requester must drop ``reg_req`` while ``reg_rst_n`` is low: a request
       still high after the release is ignored until ``reg_req`` has been
       seen low.
   * - stream beat in the cycle of a reset release
     - not accepted; ``_ready`` rises four edges after the release at the
       earliest
