Sign-off of the resized layout
==============================

With leaf gates inferred the netlist fell to 51,868 cells and the die of
runs 03 to 06 gave only 51.8% starting utilization against 54%. The core was
shrunk to 224.5 x 149.6 um (554 rows), which the floorplan check reads as
54.0%, and the flow was run again to GDS.

The whole sign-off on that layout (commit c47b8e7) passed 27 checks and
failed one::

    FAIL  crossings    unlisted/func: u_rst_sync.released_n (clk) to
                       u_reg_port.u_core_reset_sync.stage (reg_clk)
                       reset/u_rst_sync.held_n: matches no crossing

The core reset tree now starts at the plain flop, so the crossing entry moved
from the synchronizer's second stage to that flop. ``--only crossings`` then
passed 7 of 7 items.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02 (first layout)
     - this run
   * - setup slack, worst mode and corner
     - -0.882 ns
     - +0.055 ns
   * - hold slack
     - -0.369 ns
     - +0.008 ns
   * - static drop, VDD
     - 3.76%
     - 1.57%
   * - synthesized cells
     - 64,314
     - 51,857
   * - power at the workload
     - 126.1 mW
     - 119.1 mW

The whole run that followed, on commit 78e3e7e, ended ``SIGNOFF PASS
tavistock: 28 passed`` (runs/signoff_report.txt): setup +55 ps at SS, hold
+7.9 ps at FF, drop 1.57%, clock skew 40 ps, port registers within 19 ps of
their mean, zero router violations. The project's own checks passed on the
same layout (runs/own_checks.txt).
