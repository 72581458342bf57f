Tavistock-MD integration
========================

Tavistock-MD reaches the chip as one hardened ASAP7 block, 231.282 um wide and
154.98 um tall, with signal pins on the west, east and north edges and its
supplies on M9 straps over the whole block. ``make views`` builds every view
from the routed layout into ``build/views/`` and checks them. The clock
figures below are those of the current layout, and each run writes them again
under ``build/views/reports/``.

Outline and pins
----------------

The core sits 1.08 um inside the die. Signals are routed on M2 to M7, and M8
and M9 carry only the grid. The abstract obstructs every layer from M1 to M9
over the whole outline, so the top routes nothing across the block.

.. list-table::
   :header-rows: 1
   :widths: 10 8 56 26

   * - edge
     - layer
     - pins, in order along the edge
     - span
   * - west
     - M4
     - ``bwin_``, ``src_``, ``anc_``, ``scan_in``, ``scan_en``,
       ``test_mode``, ``clk``, ``rst_n``, ``desc_``, ``fwin_`` (606 pins)
     - y 3.07 to 151.39 um
   * - east
     - M4
     - ``res_``, ``scan_out`` (82 pins)
     - y 50.50 to 69.79 um
   * - north
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_addr``, ``reg_req``, ``reg_wdata``,
       ``reg_we``, ``reg_ack``, ``reg_err``, ``reg_rdata`` (86 pins)
     - x 129.41 to 160.32 um
   * - south
     -
     - none
     -

The ports and their meaning are in the interface description, section Ports.

Supplies and grid
-----------------

``VDD`` and ``VSS`` are pins on M9. Each is a set of 2.0 um straps that run
the height of the core (y 1.071 to 153.909 um), the two nets alternating every
3 um: ``VSS`` centred at x = 2.08 + 6k um (39 straps) and ``VDD`` at
x = 5.08 + 6k um (38 straps). An M8 mesh of the same width and pitch runs
across them, and below it M7 straps, M5 and M6 straps at 5.4 um and the M1 and
M2 rails. M9 is the kit's top layer, so the top can't pass over the block. It
joins the mesh either with bumps on the straps or with M9 straps of its own
on the same tracks, meeting the block's straps at its edge.

The block is signed off with 15 bumps on a 50 um checkerboard, each a 16 um
pad over the straps of its net. The exact feed points, every 3.2 um along each
strap under a pad, are in ``power_sources.toml`` among the views.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - row (y, um)
     - VDD bumps (x, um)
     - VSS bumps (x, um)
   * - 27.49
     - 15.64, 115.64, 215.64
     - 65.64, 165.64
   * - 77.49
     - 65.64, 165.64
     - 15.64, 115.64, 215.64
   * - 127.49
     - 15.64, 115.64, 215.64
     - 65.64, 165.64

The specification allows a drop of 3% on each rail at 1.25 times full-load
power. That share belongs to this block alone, measured from the bump sites
above, and sign-off holds it to 2.4% at full load because a static drop
scales with the current. The top's bumps, package and own grid add a drop of
their own, which must be budgeted on top of the block's.

Clocks
------

``clk`` and ``reg_clk`` are asynchronous to each other. The mean arrival is
the average latency at the block's registers, as sign-off measures it. The
range is the one the SS model gives as its clock tree delay. It also counts
the memories' clock pins, and its upper end is the read clock of ``u_src``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 40 24

   * - clock
     - pin
     - period
     - mean arrival, SS / TT / FF
     - range at SS
   * - ``clk``
     - west
     - 1.0 ns
     - 337 / 239 / 183 ps
     - 312 to 667 ps
   * - ``reg_clk``
     - north
     - 10 ns
     - 197 / 135 / 101 ps
     - 186 to 207 ps

The models hold the tree as their clock tree delay, which OpenSTA adds only
under propagated clocks, so the top must time the block with
``set_propagated_clock``. In scan shift every flop runs on ``clk`` at 100 MHz.

Port budgets
------------

Port times count from the mean clock arrival at the block's registers, not
from the clock pin. A top that clocks its port registers from the same root
must therefore give them the block's insertion delay from the table above,
or the budgets shrink by that much. The block was closed with a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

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

Hold budgets are 0 throughout: an input may change at the mean arrival and
no earlier. ``desc_data[127:122]`` and ``reg_wdata[7]`` are read by nothing,
so they have no timing.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer inside the block, so the top times only their minimum length.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - reset
     - minimum low
     - released on
     - in the models
   * - ``rst_n``
     - 50 ns
     - ``clk``
     - setup and hold to ``clk``, hold 418 ps at SS
   * - ``reg_rst_n``
     - 60 ns
     - ``reg_clk``
     - setup and hold to ``reg_clk``, hold 217 ps at SS

Inside the block the path from ``rst_n`` to its synchronizer is bounded to
one core period, ``reg_rst_n`` keeps the register port's 5 ns, and neither
has a removal check. The models can't carry an
exception that ends on an internal pin, so their hold arcs on the two resets
are removal checks that the block itself waives. Put a false path for hold to
these two pins of the block at the top. What each reset clears is in the
interface description, section Resets.

Scan
----

Scan is full, on 16 chains of 822 or 823 flops, stitched by location.
``scan_in[n]`` enters on the west edge and ``scan_out[n]`` leaves on the east.
In functional use ``scan_en`` and ``test_mode`` must be tied to 0. For test,
``test_mode`` at 1 bypasses the reset synchronizers and clocks the register
port from ``clk``, and ``scan_en`` at 1 shifts and opens every clock gate. The
tester shifts at 100 MHz with ``reg_clk`` held low and both resets held high.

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
     - pins on M4 and M5, supplies on M9, obstruction on M1 to M9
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
       referred to a register clock pin near the mean arrival
   * - bump feed points
     - ``power_sources.toml``
     - the points from which sign-off feeds the grid

Each model is written in a session with only its own corner loaded and with
the block's parasitics read for that corner. It uses a copy of the functional
constraints without the input driving cell, because that cell would
otherwise be counted into every arc. The models include the block's own
on-chip variation (5% on cells and wires, 10% on the memories), so the top
should not derate the block's arcs again. Their area attribute is the cell
area (19,159 um2), not the outline: take the size from the abstract.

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

Estimates
---------

The eleven memories are the kit's placeholders (``fakeram_256x64``,
``fakeram_256x128``, ``fakeregfile_64x64``). They have a typical Liberty view
only, used at all three corners with a derate of 10%, and an abstract with no
layout behind it. Every path through a memory, the upper end of the clock range
and the block's power are therefore estimates.
Sign-off counts a fixed power for each memory in the drop analysis (5, 7 and
3 mW), and this too is an estimate. A top signed off from these views must
declare the three memories as macros again, since the block's GDS holds them
as empty cells. The models leave out exceptions that end inside the block,
so they are pessimistic on the paths that those exceptions cover, the two
reset hold arcs above among them.
