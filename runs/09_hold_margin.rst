Hold margin for integration
===========================

The layout of commit 78e3e7e was signed off with 7.9 ps of hold at FF. A
chip's flat timing typically reads a block's internal hold a few ps worse
than the block alone, which would leave 2 to 4 ps at the top. The flow had
repaired hold to 10 ps (``HOLD_SLACK_MARGIN``), and sign-off's extraction
read about 2 ps less than the flow's.

The margin was raised to 18 ps and the flow run again from the floorplan in a
separate worktree (6 threads). The clock tree and placement were the same,
since the margin only acts in the repair after the tree. ``--only
slack,clocks,routing`` on that layout passed, so the margin went into
``flow/config.mk`` (commit c3ca484). The main tree's rebuild gave the same
DEF (sha256 695659a920cb7e5e), and the whole sign-off run on commit 25fd781
passed 28 checks and recorded its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - margin 10 ps (run 08, commit 78e3e7e)
     - margin 18 ps (commit 25fd781)
   * - hold slack at FF, worst path
     - +7.9 ps
     - +13.3 ps
   * - hold slack at FF, internal paths
     - +7.9 ps
     - +13.8 ps (figures report), +14.1 ps (sign-off)
   * - setup slack at SS
     - +55.4 ps
     - +47.4 ps
   * - hold buffers inserted after the tree
     - 3,407
     - 7,762
   * - placed cells
     - 62,744
     - 66,206
   * - cell area
     - 10,267.6 um2
     - 10,527.6 um2
   * - utilization after layout
     - 56.8%
     - 57.6%
   * - clock skew, port registers from their mean
     - 40.0 ps, 19.4 ps
     - 42.8 ps, 21.5 ps
   * - power at the workload (sign-off)
     - 119.07 mW
     - 119.12 mW
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

The worst functional hold path is now an input (``bwin_data[125]`` to
``u_bfill.hold_data[125]``), timed from a minimum input delay of 0. The
worst internal ones are scan-chain hops from one flop's output to the next
flop's scan input, with a wire or one hold buffer between them, which the
functional mode times for hold too. At 18 ps the repair needs 4,355 more
hold buffers, which cost 0.8 points of utilization and 8 ps of setup, and
no router violation.
