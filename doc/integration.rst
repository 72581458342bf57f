Tavistock-MD integration
========================

Tavistock-MD reaches the chip as one hardened ASAP7 block, 226.638 um wide
and 151.740 um tall (34,390.1 um2), with signal pins on the west, east and
north edges and its supplies on M9 straps over the whole block. ``make views``
builds every view from the routed layout into ``build/views/``, checks them
and writes the block's figures to ``build/views/reports/figures.txt``. Every
layout and timing figure in this document is taken from that report, as
``make views`` wrote it for the layouts of commit 958c4df, which ``make
release`` rebuilt to the same DEFs on a clean checkout.

Release 1.1 is an ECO on that layout, and ``make eco-views`` builds its
views into ``build/eco/views/``. Its ports, pins, pin order and outline are
those of 1.0, so the top's floorplan and the routes to the block stay as
they are. The six inputs ``desc_data[127:122]`` now carry the channel and
have timing arcs to ``clk`` in the models, with the budget of the other
descriptor bits, and ``res_data`` bits [51:46] carry it back in beat 3.
The grid, the feed points and the drop are those of 1.0 within rounding.
The ECO adds 98 cells, removes 12 and reroutes 168 nets, and it moves or
resizes none of 1.0's cells. On the 1.1 views ``clk`` arrives 295.6, 215.3
and 170.2 ps after the pin at SS, TT and FF, within 0.1 ps of 1.0's, and the
port budgets refer to the same register clock pin as on 1.0. The worst
internal hold at FF is +15.5 ps in both modes, on the same scan hop as on
1.0, and sign-off reads the same worst setup and hold slacks on both
(+30.8 ps at SS, +15.8 ps at FF), so the top can take 1.0's allowance for
1.1. The figures below are those of 1.0; the 1.1 ones are in
``build/eco/views/reports/figures.txt`` and the README.

The speed grade 1200 (release 1.2) is 1.1's function laid out anew for
``clk`` at 833.3 ps, and ``make g1200-views`` builds its views into
``build/g1200/views/``. It keeps 1.0's die, outline, pins, pin order and
grid, so its abstract takes 1.0's place in the chip floorplan and the
routes to it stay. Its abstract also obstructs the SLVT implant layers
(SLVTN, SLVTP), which its cells use. Its timing is its own. On its views
``clk`` arrives 245.4, 185.2 and 152.7 ps after the pin at SS, TT and FF
(skew 23.7, 19.4 and 18.0 ps), against 295.5, 215.2 and 170.1 ps on 1.0,
and ``reg_clk`` 131.7, 94.1 and 73.0 ps. A chip that changes grade must
balance its clock to the grade's arrivals again, or every ``clk`` input of
the block loses about 50 ps of setup at SS. The SS model gives ``clk`` a
minimum period of 822.1 ps. Inside the block the worst setup slack at SS is
+11.2 ps and the worst hold slack at FF +14.9 ps in both modes
(``u_fpipe.u_compensate.product[8][15]`` to
``u_fpipe.u_compensate.compensated[24]``, a scan hop), which is the
internal hold margin that the grade hands over. Sign-off, with its own
extraction, reads +16.7 ps of setup at SS and +13.0 ps of hold at FF, the
latter into a write-data pin of ``u_bwin_p0_odd``. Sign-off's power for the
grade is 143.7 mW (the macros' allowances scaled to 6.0, 8.4 and 3.6 mW),
and the static drop at that load is 1.94% (13.6 mV) on VDD and 1.77%
(12.4 mV) on VSS, under the specification's 2.4% on 1.0's grid.

The compact derivative (release 1.3) is 1.1's function at 1.0 GHz laid
out anew in a smaller die, and ``make compact-views`` builds its views into
``build/compact/views/``. Its abstract is 202.932 x 135.270 um (27,450.6
um2, 20.2% less than 1.0's), with the core 1.080 um inside it (493 rows of
3,718 sites). Its ports and each edge's pin order are 1.0's, on the same
edges and layers, so a chip keeps its nets to the block in the same order,
but the pins stand at new places: the 606 west pins from y = 16.524 to
133.164 um, the 82 east pins (``res_``, ``scan_out``) from y = 30.012 to
47.964 um, and the 86 register pins on the north edge from x = 121.020 to
149.964 um. Its supplies are M9 straps at 1.0's pitch, fed in sign-off
from twelve bumps in a 4 by 3 checkerboard at 50 um (x = 26.47 to 176.47
um, y = 17.64 to 117.64 um), which the top's bump plan must match. On its
views ``clk`` arrives 342.3, 242.0 and 185.6 ps after the pin at SS, TT
and FF (skew 35.8, 23.8 and 21.1 ps), against 1.0's 295.5, 215.2 and
170.1 ps, so a chip that takes the derivative must balance its clock to
these arrivals. ``reg_clk`` arrives 182.1, 124.9 and 92.8 ps. The worst
setup slack inside the block is +70.7 ps at SS. The worst hold slack at FF
is +16.3 ps in functional mode (``u_seq.info_seq_error`` to
``u_ranker.seq_error``) and +16.6 ps in shift mode (a scan hop into
``u_fpipe.u_vertical.g_lane[2].outer_term[5]``), and the former is the
internal hold margin it hands over. Sign-off reads +75.2 ps of setup at SS
and +15.8 ps of hold at FF, the latter into a write-data pin of
``u_anchor_1``. Its sign-off draws 119.7 mW with 1.74% (12.2 mV) of static
drop on VDD and 1.85% (13.0 mV) on VSS.

Outline and pins
----------------

The core is 224.478 x 149.580 um (554 rows of 4,157 sites) and sits 1.080 um
inside the die. It holds 65,524 standard cells (10,460.7 um2) besides taps and
fillers, and the eleven memories (8,661.0 um2) stand along the north and
south edges and in the north-east corner. Signals are routed on M2 to M7, and
M8 and M9 carry only the grid. The abstract obstructs M1 to M9 and the four
threshold-voltage implant layers (LVTN, LVTP, RVTN, RVTP) over the whole
outline, so the top routes nothing across the block.

.. list-table::
   :header-rows: 1
   :widths: 10 8 56 26

   * - edge
     - layer
     - pins, south to north or west to east
     - span of the pin centres
   * - west
     - M4
     - ``bwin_`` (130), ``src_`` (66), ``anc_`` (130), ``scan_in`` and
       ``scan_en`` (17), ``test_mode``, ``clk``, ``rst_n``, ``desc_`` (130),
       ``fwin_`` (130), 606 pins in all
     - y 18.444 to 148.620 um
   * - east
     - M4
     - ``res_`` (66), ``scan_out`` (16), 82 pins in all
     - y 49.356 to 68.364 um
   * - north
     - M5
     - every ``reg_`` port, 86 pins
     - x 126.828 to 157.164 um
   * - south
     -
     - none
     -

The ports and their meaning are in the interface description, section Ports.

Supplies and grid
-----------------

``VDD`` and ``VSS`` are pins on M9, one shape on each of their straps (37 for
``VDD`` and 38 for ``VSS``). The M9 straps are 2.000 um wide and run the
height of the core (y 1.071 to 150.669 um), the two nets alternating every
3 um. ``VSS`` is centred at x = 2.080 + 6k um (up to 224.080 um) and ``VDD``
at x = 5.080 + 6k um (up to 221.080 um). The layers below are listed in the
table.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 12 21 21

   * - layer
     - direction
     - width
     - pitch per net
     - ``VDD`` straps
     - ``VSS`` straps
   * - M9
     - vertical
     - 2.000 um
     - 6.000 um
     - 37
     - 38
   * - M8
     - horizontal
     - 2.000 um
     - 6.000 um
     - 25
     - 25
   * - M7
     - vertical
     - 0.544 um
     - 5.400 um
     - 41
     - 42
   * - M6
     - horizontal
     - 0.288 um
     - 5.400 um
     - 28
     - 28
   * - M5
     - vertical
     - 0.120 um
     - 5.400 um
     - 42
     - 42
   * - M5 over the memories
     - vertical
     - 0.120 um
     - 1.080 um
     - 103
     - 104
   * - M1 and M2 rails
     - horizontal
     - 0.018 um
     - 0.540 um
     - 277
     - 278

M9 is the kit's top layer, so the top can't pass over the block. It joins the
mesh either with bumps on the straps or with M9 straps of its own on the same
tracks, meeting the block's straps at its edge.

The block is signed off with 15 bumps in three rows 50 um apart, ``VDD`` and
``VSS`` alternating along each row and from one row to the next. Each bump
feeds every M9 strap of its net under it, at points every 3.2 um over 12.8 um
of the strap. That gives ``VDD`` 105 feed points under 8 bumps and ``VSS`` 100
under 7. The points themselves are in ``power_sources.toml`` among the views,
and the table gives the straps that each bump feeds, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - row (y, um)
     - ``VDD`` bumps, straps fed (x, um)
     - ``VSS`` bumps, straps fed (x, um)
   * - 25.870
     - 11.08 to 17.08, 107.08 to 119.08, 209.08 to 221.08
     - 56.08 to 68.08, 158.08 to 170.08
   * - 75.870
     - 59.08 to 71.08, 161.08 to 167.08
     - 8.08 to 20.08, 110.08 to 116.08, 206.08 to 218.08
   * - 125.870
     - 11.08 to 17.08, 107.08 to 119.08, 209.08 to 221.08
     - 56.08 to 68.08, 158.08 to 170.08

The specification allows a drop of 3% on each rail at 1.25 times full-load
power. That share belongs to this block alone, measured from the bump sites
above, and sign-off holds it to 2.4% at full load because a static drop
scales with the current. The top's bumps, package and own grid add a drop of
their own, which must be budgeted on top of the block's.

Power and drop
--------------

The power figures below come from the project's own power check
(``make check-power``) on the layout of commit 958c4df. It runs the final netlist
through the testbench without cell delays, dumps its activity inside the
windows of the ``workload``, ``quarter`` and ``idle`` runs, and reads it into
OpenSTA with the routed parasitics at the typical corner (TT, 0.7 V, 25 C).
Glitch power is left out. The clock network is the clock gates, the clock
buffers and the clock pins of the flops. The macros' figure is what their
typical Liberty states, which hardly moves with activity.

.. list-table::
   :header-rows: 1

   * - load
     - standard cells without the clock, mW
     - clock network, mW
     - macros (Liberty), mW
     - total, mW
   * - full load (``workload``, one MB every 114 cycles)
     - 20.59
     - 7.68
     - 33.72
     - 61.99
   * - quarter load (``quarter``, one MB every 456 cycles)
     - 5.39
     - 2.54
     - 33.70
     - 41.64
   * - idle (``idle``, no descriptors, buffers full)
     - 0.08
     - 0.56
     - 33.70
     - 34.33

Idle and quarter load draw 2.2% and 28.1% of the standard cells' power at
full load, against the specification's 15% and 40%.

Sign-off judges the drop at 119.0 mW, the power of its own analysis of the
workload window. That figure counts the standard cells (28.0 mW, of which
7.6 mW is the clock network), the macros' Liberty power and, on top of it,
the specification's fixed 5, 7 and 3 mW for each ``fakeram_256x64``,
``fakeram_256x128`` and ``fakeregfile_64x64`` (91.0 mW for the eleven macros
together). The memories are therefore counted twice, which makes the drop
conservative. The static drop was computed with ideal supplies at the bump
feed points of ``power_sources.toml``.

.. list-table::
   :header-rows: 1

   * - rail
     - drop at 119.0 mW
     - scaled to 1.25 times full load
     - specification
     - worst place
   * - VDD
     - 1.57% (11.0 mV)
     - 1.96%
     - 3%
     - ``u_src`` (161.1, 15.0 um)
   * - VSS
     - 1.36% (9.5 mV)
     - 1.70%
     - 3%
     - buffer ``rebuffer2845`` at (94.7, 1.6 um)

A static drop scales with the current, so the scaled column is the measured
drop times 1.25. These figures come from the sign-off and the own checks of
the layouts of commit 958c4df.

Memory accesses
---------------

Memory power can be budgeted per MB from the accesses of the eleven macros.
In a long run at full load every MB writes one window column into each of the
eight window banks (32 words a bank), one source MB into ``u_src`` (32 words)
and one anchor word. It reads 96 source words, its own anchor word and, in
each window bank, one or two words for every reference row of a pass that the
bank serves, which depends on the vectors. The anchor words go to
``u_anchor_0`` and ``u_anchor_1`` by alternate pairs of MB rows, so over a
field each of the two takes about half a read and half a write per MB.
``u_src`` has separate read and write ports, and a read and a write in the
same cycle each cost their own energy.

``make check-enables`` runs the final netlist through the ``workload`` run
(one field of two rows of 120 MBs, every stream at full rate and every result
taken at once). It counts the rising ``clk`` edges at which each macro is
read- or write-enabled between the last beats of packets 119 and 239, which is
the work of MBs 120 to 239, and fails if a macro is enabled more often than
the reference model accesses it. The model counts each MB's reads with that
MB. A fill is counted with the MB in whose packet interval it lands at the
latest: window column ``n`` with MB ``n-4``, source MB ``s`` with MB ``s-1``,
and an anchor word within a few MBs of the read that frees its half of the
ping-pong. A run whose streams are slower lands fills later than counted, and
the check then fails rather than passes.

The table gives reads and writes per MB of the window. The measured counts
are those of ``make check-enables`` on the final netlist of commit 958c4df.
The model's counts are those that the check prints for the same netlist with
the current reference model.

.. list-table::
   :header-rows: 1

   * - macro
     - model, reads + writes
     - measured, reads + writes
     - reason for the difference
   * - ``u_fwin_p0_even``
     - 51.62 + 30.93
     - 51.37 + 30.93
     - 30 reads of MB 120 come before the window.
   * - ``u_fwin_p0_odd``
     - 51.46 + 30.93
     - 51.21 + 30.93
     - 30 reads of MB 120 come before the window.
   * - ``u_fwin_p1_even``
     - 41.01 + 30.93
     - 41.01 + 30.71
     - 27 polarity 1 beats of column 124 are written before the window.
   * - ``u_fwin_p1_odd``
     - 40.53 + 30.93
     - 40.53 + 30.71
     - 27 polarity 1 beats of column 124 are written before the window.
   * - ``u_bwin_p0_even``
     - 49.56 + 30.93
     - 49.43 + 30.93
     - 15 reads of MB 120 come before the window, since this bank serves one
       word a row at its vector.
   * - ``u_bwin_p0_odd``
     - 51.93 + 30.93
     - 51.68 + 30.93
     - 30 reads of MB 120 come before the window.
   * - ``u_bwin_p1_even``
     - 41.96 + 30.93
     - 41.96 + 30.71
     - 27 polarity 1 beats of column 124 are written before the window.
   * - ``u_bwin_p1_odd``
     - 42.12 + 30.93
     - 42.12 + 30.71
     - 27 polarity 1 beats of column 124 are written before the window.
   * - ``u_anchor_0``
     - 1.00 + 0.00
     - 0.99 + 0.00
     - MB 120 reads its anchor word before the window, and every anchor word
       of the run is stored within the first five MBs.
   * - ``u_anchor_1``
     - 0.00 + 0.00
     - 0.00 + 0.00
     - The workload's two rows are a single pair, which lives in
       ``u_anchor_0``.
   * - ``u_src``
     - 96.00 + 31.73
     - 95.89 + 31.58
     - 13 source reads of MB 120 and 18 beats of source MB 121 come before
       the window. The 15,297 accesses take 12,097 enabled cycles (100.81 per
       MB), because 3,200 writes share a cycle with a read.

All differences come from the edges of the window. MB 120 starts during the
last read cycles of MB 119, about 30 cycles before packet 119 leaves, so its
anchor read and the first 15 reference rows of its pass 1, which reads
polarity 0, fall before the window. The fills run ahead of the MBs. Columns
up to 123, source MBs up to 120 and the whole field's anchor words are
stored before MB 120 starts, and the run sends nothing beyond MB 239, so the
window holds 116 columns and 119 source MBs of writes and no anchor write.
The polarity 1 banks are the first to be filled in a column, which is why
they alone show part of column 124 before the window.

Over the whole run, from the end of the power-up reset to the last packet,
the netlist's counts equal the model's in reads and in writes for every
macro. ``u_fwin_p0_even``, for example, sees 12,502 reads and 7,680 writes,
``u_src`` 23,040 reads and 7,680 writes, and ``u_anchor_0`` 240 of each. These totals come from the same netlist testbench with its
counting window opened from 20 ns to the end of the run.

Clocks
------

``clk`` and ``reg_clk`` are asynchronous to each other. The arrival at
a register clock pin is taken midway between its early and late arrival. The mean of
these over the rising-edge registers is the insertion delay, which is the
mean arrival that sign-off counts the port budgets from, and the skew is the
spread between the earliest and the latest of them. The range in the table
runs from the earliest early arrival to the latest late one.

.. list-table::
   :header-rows: 1
   :widths: 12 9 11 24 24 20

   * - clock
     - pin
     - period
     - insertion delay, SS / TT / FF
     - register clock pins at SS
     - skew at SS / TT / FF
   * - ``clk``
     - west
     - 1.0 ns
     - 295.5 / 215.2 / 170.1 ps
     - 13,110 pins, 257.3 to 334.3 ps
     - 27.2 / 21.6 / 21.9 ps
   * - ``reg_clk``
     - north
     - 10 ns
     - 152.1 / 106.6 / 81.2 ps
     - 98 pins, 129.3 to 175.1 ps
     - 18.6 / 12.8 / 10.1 ps

The memories are not counted as registers. Their twelve clock pins see
``clk`` from 269.2 to 329.5 ps at SS, the latest being ``u_bwin_p0_even``. In
scan shift every flop runs on ``clk`` at 100 MHz, the register port's 98
included, with the same arrivals as in functional mode.

The models hold the tree as their clock tree delay, 260.5 to 306.5 ps on
``clk`` and 129.7 to 159.9 ps on ``reg_clk`` at SS, at the smallest input
slew of their tables.
OpenSTA adds it only under propagated clocks, so the top must time the block
with ``set_propagated_clock``. The SS model gives ``clk`` a minimum period of
976.2 ps.

Inside the block the worst setup slack at SS is 23.8 ps in functional mode,
and the worst hold slack at FF is 15.5 ps in both modes, each between two
registers. These come from the flow's own parasitics. Sign-off extracts them
again and reads 30.8 ps of setup at SS and 15.8 ps of hold at FF.

The 15.5 ps of hold is the internal margin that the block hands over. The
flow repairs hold to 18 ps, which sign-off reads as about 16 ps, and a chip's
flat timing typically reads a block's internal hold 4 to 6 ps worse than the
block alone, so about 10 ps would remain at the top. The worst hold paths are
scan-chain hops from one flop's output to the next flop's scan input (SI),
with no logic between them, only a wire or a hold buffer, and functional mode
still times them for hold (``u_sad.accumulator[8][11]`` to
``u_sad.sads[141]`` is the worst in the report).

Port budgets
------------

Port times count from the mean clock arrival at the block's registers, not
from the clock pin. A top that clocks its port registers from the same root
must therefore give them the block's insertion delay from the table above,
or the budgets shrink by that much. The constraints among the views refer
each port to one register clock pin, which lies 1.0 ps after the mean on
``clk`` and 0.8 ps before it on ``reg_clk`` at SS. The block was closed with
a ``BUFx4_ASAP7_75t_R`` driving each of its 654 inputs and 10 fF on each of
its 120 outputs.

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - ports
     - clock
     - budget
   * - ``desc_valid``, ``desc_data``, ``anc_valid``, ``anc_data``,
       ``res_ready``, ``scan_in[14:0]``
     - ``clk``
     - input arrives within 450 ps
   * - ``src_``, ``fwin_``, ``bwin_`` valid and data
     - ``clk``
     - input arrives within 400 ps
   * - ``res_valid``, ``res_data``, every ``_ready``, ``scan_out``
     - ``clk``
     - output needed 500 ps before the next edge
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``
     - ``reg_clk``
     - input arrives within 5 ns
   * - ``scan_in[15]``
     - ``reg_clk``
     - input arrives within 450 ps
   * - ``reg_ack``, ``reg_rdata``, ``reg_err``
     - ``reg_clk``
     - output needed 5 ns before the next edge
   * - every port not held, scan shift
     - ``clk``
     - 4 ns each way (40% of the 10 ns period)

Hold budgets are 0 throughout, so an input may change at the mean arrival
and no earlier. ``desc_data[127:122]`` and ``reg_wdata[7]`` are read by
nothing, so the models give them no timing.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer inside the block, followed by a plain flop that drives the reset
tree. The minimum low times are those of the interface description, section
Resets, which also says what each reset clears.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 26 38

   * - reset
     - minimum low
     - released on
     - in the models at SS
     - inside the block
   * - ``rst_n``
     - 50 ns
     - ``clk``
     - setup -228.6 ps, hold 284.4 ps
     - recovery slack 964.6 ps at SS against a bound of 1000 ps, no hold
       check
   * - ``reg_rst_n``
     - 60 ns
     - ``reg_clk``
     - setup 18.5 ps, hold 153.9 ps
     - setup slack 4,512.9 ps at SS, hold slack 19.4 ps at FF

The path from ``rst_n`` to its synchronizer is bounded to one core period and
has no hold check, since the synchronizer makes the release safe. The models
can't carry an exception that ends on an internal pin, so the hold arc on
``rst_n`` is a check that the block itself waives, and the top should put a
false path for hold to this pin. ``reg_rst_n`` keeps the register port's
5 ns budget. Its removal at the synchronizer is waived too, but the block
still times a hold path from this pin to the flop after the synchronizer
(``u_reg_port.u_reset_sync.released_n``), so its hold arc in the models
stays. In scan shift both resets are held high and have no timing.

Scan
----

Scan is full, on 16 chains of 824 or 825 flops (13,193 in all), stitched by
location. ``scan_in[n]`` enters on the west edge and ``scan_out[n]`` leaves on
the east. In functional use ``scan_en`` and ``test_mode`` must be tied to 0.
For test, ``test_mode`` at 1 bypasses the reset synchronizers and clocks the
register port from ``clk``, and ``scan_en`` at 1 shifts and opens every clock
gate. The tester shifts at 100 MHz with ``reg_clk`` held low and both resets
held high.

The models are written for functional mode, with ``scan_en`` and ``test_mode``
at 0, so they have no arcs on those two pins. Shift timing at the top comes
from the netlist, the SPEF and the shift constraints among the views. Chain
15 starts on the register port's flops, which is why ``scan_in[15]`` is timed
on ``reg_clk`` in functional mode.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - source and corner
   * - layout
     - ``tavistock.gds``
     - routed layout; the memories are empty cells
   * - abstract
     - ``tavistock.lef``
     - pins on M4 and M5, supplies on M9, obstructions on M1 to M9 and the
       implant layers
   * - timing models
     - ``tavistock_SS.lib``, ``tavistock_TT.lib``, ``tavistock_FF.lib``
     - ASAP7 SS, TT and FF cells, one corner each; the memories' typical view
       at every corner
   * - netlist
     - ``tavistock.v``
     - final netlist, without taps and fillers
   * - parasitics
     - ``tavistock.spef``
     - one extraction with the kit's only RC rules, read at every corner
   * - constraints
     - ``tavistock_func.sdc``, ``tavistock_shift.sdc``
     - both modes as the layout resolved them, in ps and fF, each port delay
       referred to a register clock pin at the mean arrival
   * - bump feed points
     - ``power_sources.toml``
     - the points from which sign-off feeds the grid
   * - figures
     - ``reports/figures.txt``
     - the layout and timing figures of this document, from the final
       database, the views and a timing session for each corner and mode

Each model is written in a session with only its own corner loaded and with
the block's parasitics read for that corner. It uses a copy of the functional
constraints without the input driving cell, because that cell would
otherwise be counted into every arc. The models include the block's own
on-chip variation (5% on cells and wires, 10% on the memories), so the top
should not derate the block's arcs again. Their area attribute is
18,945.701 um2 at every corner, far below the outline, so the size must be
taken from the abstract.

``make views`` fails unless every view is present and these hold: the
abstract is the size of the routed die, its signal pins equal the netlist's
ports in name and direction and lie on the die edge, and it has both supply
pins and its obstructions. Each model reads back in OpenSTA with every port,
and every timed port has setup and hold arcs (inputs) or clock-to-output arcs
(outputs) on its own clock only, while the held and unread inputs have none.
A wrapper then times the three models, and each corner must leave more slack
at the ports than the one before it (SS, TT, FF), which catches models that
share a corner. The GDS is checked for its header only, and the two
constraint files only for the clock and the state of ``scan_en``.

The figures report is written in sessions of its own, one for the database
and the views and then one for each corner and mode, with a single corner
loaded in each. It fails when a figure can't be read, for example a feed
point that lies on no M9 strap of its net, a scan chain that doesn't end at
its own ``scan_out`` or a constraint line of a form it doesn't know. It was
run once on each of these spoiled inputs and stopped every time: a feed point
moved off its strap, an abstract without obstructions, a model without its
area, a port delay of another form, a missing ``power_sources.toml`` and a
hold false path on ``reg_rst_n`` that left the reset without timing or a
stated reason. A broken scan chain was not tried.

Estimates
---------

The eleven memories are the kit's placeholders (``fakeram_256x64``,
``fakeram_256x128``, ``fakeregfile_64x64``). They have a typical Liberty view
only, used at all three corners with a derate of 10%, and an abstract with no
layout behind it. Every path through a memory, the memories' clock arrivals
and the block's power are therefore estimates. Sign-off counts a fixed power
for each memory in the drop analysis (5, 7 and 3 mW, from the specification's
limits in ``signoff/tavistock.limits.toml``), and this too is an estimate. A
top signed off from these views must declare the three memories as macros
again, since the block's GDS holds them as empty cells. The models leave out
exceptions that end inside the block, so they are pessimistic on the paths
that those exceptions cover, the hold arc of ``rst_n`` among them.
