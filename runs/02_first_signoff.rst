First whole sign-off
====================

The first routed layout (commit 543cc85 with the first flow, 64,300 cells,
231 x 155 um die) went through a whole ``signoff run``. Sixteen checks passed,
among them bench, coverage, mutants, placement, grid, routing, DRC, LVS,
macros, corners, parasitics and power. The misses::

    FAIL  structure    fail unread_input: desc_data[122] ... (reserved bits)
    FAIL  crossings    fail unlisted/func: 18139 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/SS: 21 pins over; port_buffers: reg_clk
    FAIL  slack        output_setup/func/SS: -0.882 ns, reg_rst_n to reg_err
                       removal/shift/SS: -0.369 ns; hold/shift/SS: -0.331 ns, 102 endpoints
    FAIL  clocks       port_skew/func/SS/clk: 74 ps; slew/TT: 217 ps at 81 clock pins
    FAIL  ir           drop/VDD: 3.76 %, drop/VSS: 2.71 % (at most 2.4)
    FAIL  gatesim      fails from seed1, ones: result beat at 1.5 ns, before any reset
    FAIL  exceptions   2 without reason, 6 matching no path
    FAIL  sdc          scan_in/scan_out in func: no [[timing.port]]
    FAIL  rtl, equiv, size   the synthesis folder was being rebuilt under the run

Causes and fixes:

- The reset synchronizers' asynchronous clear reached every register's
  synchronous reset and, through the acknowledge gating, the register port's
  outputs. A plain flop after each synchronizer now drives the reset tree
  (commit 76e9c1a). That removed the reset-to-output path, the 18,000
  reset crossings and, once the reset exceptions were narrowed, the block on
  leaf clock gating (runs 03 and 01).
- The bench judged outputs before the first reset; it now starts in reset
  (commit 334fd18).
- The flow fixes for port buffers, slew, clock slew, port skew, shift hold,
  exceptions and the grid are in runs 03 to 06.
- The configuration gained the crossing, inserted-scan, reserved-input and
  scan-port entries.
