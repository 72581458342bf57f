Supply grid for the static drop
===============================

The whole sign-off of the first routed layout read more drop than the
specification's 2.4% (3% at 1.25 times full-load power)::

    fail drop/VDD: 3.7586 % (at most 2.4), 26.3 mV at u_src.u_macro (164.373, 15.024)
    fail drop/VSS: 2.7107 % (at most 2.4), 19 mV at hold12392 (102.789, 134.46)

The design drew 126 mW, 91 mW of it in the eleven memories. Binning the
cell voltages of ``ir/VDD.voltage.csv`` in 20 um squares put the memories at
13 to 20 mV and the cells around them at 7 to 10 mV, so the drop builds up in
two places: in the bump mesh, which each bump fed at a single point per strap,
and in the short stack from M8 down to the memories' M4 pins, where M7 tied
only every other M6 pair and the M5 straps over the memories stood 2.7 um
apart.

Study
-----

Sign-off's own drop analysis was run again on that layout with the grid rebuilt
from variants of ``flow/pdn.tcl`` (VDD, same cell powers):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
   * - as routed, one feed point a strap under each bump
     - 3.76%
   * - feed points every 3.2 um along each strap across the 16 um pad
     - 2.93%
   * - and M7 straps every 5.4 um instead of 10.8
     - 2.42%
   * - and M5 straps over the memories every 1.08 um instead of 2.7
     - 1.99%
   * - and M8, M9 straps 2.0 um wide every 6.0 um instead of 1.6 every 6.4
     - 1.64% (VSS 1.38%)
   * - and bump rows at the centre and 50 um to each side
     - 1.66% (VSS 1.38%)
   * - M6 straps every 2.7 um on top of the fourth row
     - 1.39%

The last row was not taken: it would double the grid's share of M6, the
busiest signal layer. 2.0 um is the widest strap that M8 and M9 allow, and
1.0 um the spacing that the wide-metal rule asks at that width. The bump
rows now lie on the same 50 um pitch as the columns, the outer rows over the
window rows, and every bump feeds all straps of its net under its pad.
Current still enters at the 15 bump sites only.

Expected drop
-------------

At 119 mW and 0.7 V each rail carries 170 mA; eight VDD bumps take 21 mA each
and seven VSS bumps 24 mA. Each rail's M8 and M9 straps (0.401 ohm a square,
2.0 um in 6.0 um) form a sheet of 1.2 ohm a square in each direction. Fed
from a 16 um pad (radius about 8 um) into an evenly loaded cell reaching
35 um, half the 70 um between diagonal bumps of one net, the mesh drops::

    I Rs / 2 pi x (ln(R / r0) - 1/2) = 21 mA x 1.2 / 6.28 x 0.98 = 3.9 mV (0.56%)

The layers below M8 add the rest, about 7 mV at the worst point. The study
measured their share as the steps above: the M7 ties took 3.6 mV off the
worst memory and the closer memory straps another 3.0 mV. Scaled from the
study's 126 mW to 119 mW, the grid should read 1.55% on VDD and 1.30% on
VSS.

Result
------

``--only ir`` on run 05's layout, with the new feed points in ``[power]``::

    pass drop/VDD: 1.6046 % (at most 2.4), 11.2 mV at hold7920 (50.895, 2.97)
    pass drop/VSS: 1.3719 % (at most 2.4), 9.6 mV at clkbuf_leaf_4__014020_ (102.33, 114.48)

At 1.25 times the power that is 2.0% and 1.7%, against 3%. The grid takes
20% of M7 (was 10%) and 22% of M5 over the memories; the layout routed with
no overflow and no router violations. Sign-off's drc and routing checks were
not run on the new grid, so the M8 and M9 straps at exactly the wide-metal
spacing are unchecked by its deck.
