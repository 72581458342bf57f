Leaf clock gates after the reset flop
=====================================

With a plain flop after each reset synchronizer (commit 76e9c1a) every
register's synchronous reset comes from a timed register, so synthesis should
turn the register enables into leaf clock gates. The first synthesis of that
tree still gave none: 63,795 cells and the 28 clock gates of the RTL.

Synthesis keeps the multiplexer of any enable that lies on a path that an
exception names, and the functional constraints had three such exceptions on
the reset flops. The core reset bound ran ``-to [get_cells u_rst_sync.*]``,
which now takes in the new flop as well, the port reset's hold exception did
the same in ``reg_port``, and the crossing of the core reset state into
``reg_clk`` has to start at ``u_rst_sync.released_n`` now, which drives the
reset of every register. Trials with each exception taken out in turn showed
the core reset bound as the blocker, and the crossing bound did the same once
it was moved to the new flop.

The fix has two parts. The reset exceptions now name the two synchronizer
stages only (``stage``, ``held_n``), which is all that the asynchronous pins
reach, and the reset-to-output false path is gone, since no such path is left.
The crossing bound from ``released_n`` is right for layout and sign-off, so
the synthesis script drops it for synthesis alone, where all paths between
``clk`` and ``reg_clk`` are already false.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - clock gates
     - gated bits
     - buffers and inverters
     - area um2
   * - 76e9c1a, constraints as they were
     - 63,795
     - 28
     - 0
     - 15,610
     - 17,579
   * - 76e9c1a, exceptions narrowed
     - 52,305
     - 1,618
     - 10,693
     - 7,925
     - 16,878
   * - 32f8f8a (ranker select inside the bus)
     - 51,868
     - 1,618
     - 10,693
     - 7,696
     - 16,836

99.6% of the flops sit behind a gate after placement (13,107 of 13,165).
The routed cell area fell from 11,136 um2 (run 04's first layout, no leaf
gates) to 10,674 um2 here and 10,204 um2 in run 05.

The layout of this netlist (sign-off ``--only slack,electrical,clocks``)
met every slack item, setup +45 ps at SS and hold +8.8 ps at FF in both
modes, but failed two others::

    fail port_skew/func/SS/clk: 0.12099 ns (at most 0.05), u_rst_sync.released_n$_DFF_P_/CLK at 0.4684, mean 0.3474; 4 of 743 port registers over
    fail slew/func/SS: 1 pins over; worst clkbuf_macro_10/Y 0.384 ns (at most 0.32)

Both came from the memories' clock buffers that the flow added after the tree
(run 05). The equivalence of the new netlist was not run here.
