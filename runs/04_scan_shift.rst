Port buffers, shift hold and the chain order
============================================

The whole sign-off of the first routed layout missed on the ports and on
scan shift::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_clk
    fail hold/shift/SS: -0.33052 ns, u_fpipe.u_vertical.history[1][24]$_SDFFE_PP0P_/QN to u_reg_port.req_addr[11]$_DFFE_PP_/SI; 102 of 27274 endpoints miss
    fail removal/shift/SS: -0.36865 ns, reg_rst_n to u_reg_port.u_reset_sync.stage$_DFF_PN0_/RESETN; 4 of 4 endpoints miss

Port buffering leaves out clock inputs and inputs under case analysis, so
``reg_clk`` went straight into the clock select. ``flow/port_buffers.tcl``
now puts a buffer on every read input that still meets logic, just inside
the core beside its pin, and keeps it from later repair. The clock tree step
fails if any read input or any output lacks a buffer of its own. The check
was seen to fail on the unread inputs before they were left out of it.

In shift the register port's flops take ``clk`` through the clock select and
come later than the core flops, and the flow had repaired hold in the
functional mode only, where those flops run on ``reg_clk``. The flow now
reads the shift constraints as a second mode with its own slow and fast
scenes (``flow/modes.tcl``), after the tree and again before global routing,
so every repair sees both modes, and the reports give shift hold beside the
functional figures. In shift both resets are held released by case analysis,
which removes the removal checks at the port reset's synchronizer.

The chains were stitched in bands of equal count, so core flops fed register
port flops. The register port's flops now go first after ``scan_in``, so
each of their hops launches late into an early flop. In this layout they led
the chains of the top bands, and one miss was left at the chain heads::

    fail hold/shift/FF: -0.011071 ns, scan_in[14] to u_reg_port.req_wdata[17]$_DFF_P_/SI; 2 of 27293 endpoints miss

The same pin had only +32 ps of functional setup at SS, because ``scan_in``
is timed on ``clk`` with a 450 ps budget while the flop captures on
``reg_clk``, so repair could not pad it for shift. All 96 register port
flops therefore go on chain 15, first after ``scan_in[15]``, and the
functional constraints time ``scan_in[15]`` on ``reg_clk`` with the same
budget. Run 04 shows that pin with room on both sides. The floorplan check
now fails if a register port flop is not at the head of chain 15; it was
seen to fail on the placement of this run (five misses).

.. list-table::
   :header-rows: 1

   * - item
     - whole sign-off before
     - this run
     - run 05
   * - port_buffers
     - reg_clk
     - none
     - none
   * - hold/shift/SS
     - -330 ps, 102 ends
     - +0.2 ps
     - +31.6 ps
   * - hold/shift/FF
     - -155 ps, 102 ends
     - -11.1 ps, 2 ends
     - +9.6 ps
   * - removal/shift/SS
     - -369 ps
     - not checked (held)
     - not checked (held)
   * - setup/func/SS
     - -882 ps
     - +32 ps
     - +27.6 ps

The functional setup miss of the whole run (``reg_rst_n`` to ``reg_err``)
was gone here already; with the reset flop of run 03 that path no longer
exists, and its false path was removed.
