Compact derivative: outline, hold buffers and first layout
=========================================================

The compact derivative is 1.1's RTL at 1.0 GHz in the largest 1.5:1 die
under 27,500 um2 on the site and row grid: 202.932 x 135.27 um (27,451
um2, 20.2% below 1.0's 34,390 um2), with a core of 200.772 x 133.11 um.
Its synthesis is 1.1's, byte for byte (``build/compact/synth/tavistock.v``
and ``build/eco/synth/tavistock.v`` compare equal): 51,939 cells, 13,183
flops. The floorplan step reads 68% (``Design area 18134 um^2 68%
utilization``), against 54% for 1.0 in its die. The plan went through the
design review first (rows 40 to 53).

All three trials below ran on 2026-12-24 with 6 threads each, from the
same synthesis and the same floorplan, pins, grid and density (0.70). Only
the cell list of hold repair and the order of the scan chains differ.

Area at its cause
-----------------

``make area-classes`` on 1.1's final netlist and DEF
(``build/eco/final``) splits the standard cells without fill as follows::

    function logic                            36924      4077.38   38.1%
    flops and latches                         13183      4810.58   45.0%
    clock gates                                1618       424.63    4.0%
    clock tree buffers                         1961       187.35    1.8%
    port buffers                                771        61.70    0.6%
    hold buffers                               8590       688.70    6.4%
    timing-repair buffers                      3035       280.42    2.6%
    taps and end caps                          5335       155.57    1.5%

and reads each hold buffer chain back to its driver and load::

    hold buffer cause                                     chains  buffers  area um2
    scan hop: flop QN to next flop SI                       5378     5738    440.58
    logic to flop D (flop to flop through logic)             868     1843    164.71
    flop QN to logic                                         208      358     29.57
    logic to macro input                                     161      271     21.42

Of the 13,163 scan hops, the 5,533 whose two flops share a leaf clock net
carry 0.017 buffers a hop, and the 7,041 whose flops hang from different
clock gates carry 0.80. The buffers follow the branches of the tree, not
the distance between the flops (0.45 a hop under 2 um, 0.43 at 20 to 50
um). The chains were stitched by place before the tree, and 53% of their
hops cross from one gate's flops to another's.

Trials
------

- **A, 1.0's flow in the new die** (``build`` of
  ``/var/cache/tavistock/trial_nohb``, ``make compact-route`` with 1.0's
  cell list). After the tree, repair put in 7,406 hold buffers and after
  global route 994 more (8,400). Setup after the tree +6.7 ps at SS, +20.2
  ps at global route. Global route ended with no overflow after seven
  extra iterations; the router left no violation, 430.6 mm of wire.
- **B, delay cells for hold** (the kit's ``HB1xp67`` to ``HB4xp67`` taken
  off the list of cells repair may not use). Repair inserted 6,151 hold
  buffers after the tree (and took out 153 buffers in its setup passes),
  but setup missed by 29.2 ps at SS on the register
  port's clock gate enable (``u_reg_port.u_cg_request.u_cell/SE``), and the
  stage stopped on its own check::

      cts: slow corner WNS -29.2 ps, TNS -45.3 ps, hold WNS 18.0 ps at fast
      Error: cts.tcl, 90 cts: ports without a buffer of their own: test_mode

  The delay cells cost more setup than the buffers they replace on paths
  that are short of it, and the run was dropped.
- **C, chains walked by clock gate** (``SCAN_ORDER = gate``, 1.0's cell
  list). Each sweep of a chain takes one gate's flops in a run, split
  where two of them lie more than 10 um apart. Chain lengths stay 823 to
  824. Repair put in 4,368 hold buffers after the tree and 976 after
  global route (5,344). Setup after the tree -9.6 ps at SS, repaired to
  +22.5 ps at global route; global route ended after eight extra
  iterations with three gcell edges over their derated capacity, none short
  of tracks, and the router left no violation, 426.9 mm of wire. This is
  the derivative's flow. Its first ``make compact-gds`` stopped at the
  feed-point check, as it must, because the sign-off configuration still
  held 1.0's feed points; they were copied from the grid step's list and
  the check passed (75 VDD and 80 VSS points).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (release layout)
     - A: 1.0's flow, new die
     - C: chains by clock gate
   * - hold buffers (count, area)
     - 8,626, 691.3 um2
     - 8,400
     - 5,344, 443.7 um2
   * - on scan hops
     - 5,738
     - not read
     - 2,841
   * - scan hops between two gates' flops
     - 7,041 of 13,163
     - not read
     - 3,564 of 13,163
   * - standard cells without fill, area
     - 71,635, 10,697 um2
     - not read
     - 67,955, 10,453 um2
   * - setup at global route, SS
     - not read
     - +20.2 ps
     - +22.5 ps
   * - wire
     - 431.1 mm
     - 430.6 mm
     - 426.9 mm

Layout C
--------

``signoff run signoff/tavistock_compact.toml --only power,ir,slack,clocks,electrical,routing,placement,macros,grid,frozen``
on layout C passed all ten checks (``build/compact/signoff_quick``)::

    figures: die_area_um2=27451 core_area_um2=26725 cell_area_um2=10316 wire_length_um=4.2687e+05
             power_mw=119.38 period_ns=1 setup_slack_ns=0.045263 hold_slack_ns=0.013698

The static drop is 1.63% on VDD and 1.64% on VSS at 119.4 mW through the
twelve bumps, against the specification's 2.4%. The plan's estimate (2.09%
and 1.40%, scaled from 1.1 by bumps per rail) missed both rails, so the
grid was frozen on this measurement. ``frozen`` holds the ports and each
edge's pin order to 1.0's final DEF. ``make compact-views`` gives +14.2 ps
of internal hold at FF (1.0 handed over +13.8 ps), +41.1 ps of setup at
SS, and ``clk`` reaching the registers 339.8 ps after the pin at SS on
average, with 39.3 ps of skew.

``make read-wires`` (``build/compact/read_wires/``) found the longest read net at 92.3 um routed
(``u_bwin_p1_odd``, whose farthest load lies 89.3 um away), where the plan
had put it under 60 um. The placer put the backward pipe west of the
backward windows rather than inside the band above them (runs/layout_compact.png).
1.0's own layout reads 85.5 um, so its plan's figure did not hold either.
Every read path meets timing at SS.

Not run here: the bench, gate-level runs, coverage, mutants, equivalence,
DRC, LVS, own checks and planted faults, which the whole sign-off takes
(``22_compact_signoff.rst``).
