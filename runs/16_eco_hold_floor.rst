Hold of the 1.1 ECO, fixed in the ECO stage
============================================

Release 1.1 handed over +13.6 ps of internal hold at FF against the
+13.75 ps of release 1.0 (views reports). ``14_speed_grade.rst`` traced
the cause on both layouts: the scan hop from ``u_mv_cost.half_cost[0][6]``
to ``u_res_out.entry[1][221]/SI`` has the same cells and clock cells on
both, its capture clock arrives 0.21 ps later and its launch clock 0.05 ps
later on 1.1, and timing 1.1's database with 1.0's parasitics gives 1.0's
arrivals exactly. The extracted clock nets that the ECO did not change
gained capacitance from the ECO's wiring: ``clknet_0__014014_`` +0.158 fF,
0.113 fF of it coupling to the new net ``eco1_net_6``, and 148 of the
block's 1,963 clock nets changed in all, some by coupling to new nets and
some because the router moved released wires beside them. The ECO caused
it, so the fix is a round of the ECO stage.

The round
---------

``eco/floor.tcl`` is the third round of ``make eco-layout``, after the
layout round and the repair round (which now writes ``3_eco_repair.odb``).
It extracts the repaired database, reads the parasitics into both corners,
and puts one ``BUFx2`` before every register or memory input whose hold
slack lies under ``ECO_HOLD_FLOOR_PS`` (13.75 ps, 1.0's handed-over
figure, set in ``eco/eco.mk``). It legalises the buffers with every other
cell locked, reroutes only the split nets, refills, extracts again and
fails unless every register input then meets the floor. It does not remove
the coupling: the clock nets keep the capacitance that the ECO gave them,
and the round restores the margin at the ends that lost it.

On the main tree at commit e359892 (``build/flow/reports/asap7/tavistock/eco1/eco_floor.txt``)::

    before: worst internal hold 13.59 ps, u_mv_cost.half_cost[0][6]$_SDFFE_PP0P_/QN to u_res_out.entry[1][221]$_SDFFE_PP0P_/SI
    before: 1 register inputs under 13.75 ps of hold slack
    eco1_floor_0 before u_res_out.entry\[1\]\[221\]$_SDFFE_PP0P_/SI at 13.59 ps
    1 buffers, 2 nets rerouted
    after: worst internal hold 14.61 ps, u_pred_buf.words[14][117]$_SDFFE_PP0P_/QN to u_pred_buf.words[8][117]$_SDFFE_PP0P_/SI
    after: 0 register inputs under 13.75 ps of hold slack

The buffer stands at (31.860, 70.740) um. The fill between x 30.8 and
37.0 um of that row was placed again; no other cell moved. Of the block's
72,198 extracted nets, 29 changed capacitance, none of them a clock net:
the split net ``net11033`` by +0.198 fF and the other 28 by at most
0.011 fF. The new DEF has sha256 fb4313b49db84890 (1.1's was
51c083c39f51bea4).

Before and after
----------------

Both columns are 1.1's whole sign-off on the main tree: before, the release
run of commit 148bff4 (``15_release_1_2.rst``); after, ``signoff run
signoff/tavistock_eco1.toml -j 8`` at commit e359892. The internal hold
handed over comes from ``make eco-views`` (``reports/figures.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 before
     - 1.1 with the round
   * - verdict
     - SIGNOFF PASS, 30 checks (31 with the release bars)
     - SIGNOFF PASS, 30 checks
   * - setup WNS and TNS at SS
     - +47.4 ps, 0
     - +47.4 ps, 0
   * - hold at FF, sign-off (worst path, mode)
     - +13.1 ps (``bwin_data[125]``, shift)
     - +13.1 ps (``bwin_data[125]``, shift)
   * - hold at FF, sign-off, func mode
     - +14.1 ps (``u_pred_buf.words[8][117]/SI``)
     - +14.1 ps (same path)
   * - internal hold handed over (views, FF)
     - +13.6 ps
     - +14.6 ps, in both modes
   * - cells added, moved; nets rerouted (goals)
     - 105, 0; 185
     - 106, 0; 187
   * - placed cells, cell area
     - 66,299, 10,541.28 um2
     - 66,300, 10,541.35 um2
   * - utilization after layout
     - 57.651%
     - 57.651%
   * - wire
     - 431,120.0 um
     - 431,121.7 um
   * - power, drop
     - 119.12 mW, VDD 1.57% and VSS 1.20%
     - 119.12 mW, VDD 1.57% and VSS 1.20%
   * - SLVT share
     - 0%
     - 0%

Sign-off reads the hop from ``u_mv_cost.half_cost[0][6]`` above its worst
internal path on both layouts, so its internal figure (+14.1 ps, the
``u_pred_buf`` scan hop) is the same on 1.0 and 1.1 before and after; the
views report, which the integration notes hand over, read the loss, and
now reads +14.6 ps.

The port path
-------------

Sign-off's worst hold is a port path: +13.3 ps on 1.0 (func mode) and
+13.1 ps on 1.1 (shift mode), before and after the round. The path from
``bwin_data[125]`` to ``u_bfill.hold_data[125]/D`` has the same cells on
both layouts, and its data and capture clock arrivals moved by less than
0.1 ps. Its budget counts from the register whose clock arrival lies
nearest the mean, and the ECO's 18 new flops and clock wiring moved the
mean by 0.057 ps, enough for sign-off to pick another register in each
mode: func mode went from +13.3 to +14.3 ps and shift mode from +14.5 to
+13.1 ps. A buffer on that port path would raise the figure only by
spending the input's setup budget on a choice of reference, not on a
slower path, so the round leaves ports alone, and the integration notes
give 1.1's port figure as it is.

Checks on the new layout
------------------------

- Whole sign-off of the ECO at e359892: ``SIGNOFF PASS tavistock_eco1: 30
  passed`` (every check; frozen 7 of 7 with no change outside the listed
  names; goals 106, 0 and 187 against 142, 142 and 202), in 1,217 s at
  8 cores.
- ``make eco-views``: views PASS; internal hold +14.6 ps at FF in both
  modes.
- ``make eco-equivalence-final`` (two threads): EQUIVALENT in 51 s, the
  163 points of the ``rtl`` check included.
- DRC windows. ``scripts/eco_windows.py`` with the old ECO DEF as start and
  the new one as final finds one changed cell and two changed nets, all in
  window (3,7); the fill that moved lies in the same window. The default
  draw does not include (3,7); seed 16 does. ``signoff run
  signoff/tavistock_eco1.toml --only drc --seed 16 -j 2`` on the new GDS
  passed (1,482 s), and the map then reads ``PASS: every window that the ECO
  touched was checked``. The other runs of the window map (the default and
  seeds 14, 15, 24, 25 and 28) ran on the old GDS; every window that they
  checked other than (3,7) holds the same cells, fill and wires in the new
  DEF. Against 1.0's DEF the ECO still touches 34 windows, and window (0,12)
  is still never drawn (``make check-eco-undrawn-window`` on the new GDS:
  PASS, the same rule counts as before).
- The own checks and the release bars of the new layout ran in the release
  run of commit 426a8db (``17_release.rst``): own checks 7 of 7, and
  ``SIGNOFF PASS tavistock_eco1: 31 passed`` with all nine faults caught.
