Memories on the clock tree
==========================

The whole sign-off of the first routed layout failed slew on one clock net::

    fail slew/func/SS: 21 pins over; worst _071145_/C1 0.3668 ns (at most 0.32)
    fail slew/func/TT: 217.37 ps (at most 60), u_csr.ack_rdata[30]$_SDFFE_PP0P_/CLK; 81 of 13163 pins over
    fail port_skew/func/SS/clk: 0.073647 ns (at most 0.05), u_seq.en_fpipe$_SDFF_PP1_/CLK at 0.3801, mean 0.3064

``_071145_`` was the clock select of that netlist, and its inputs sat on
``clknet_leaf_55_clk`` with the 40 ``ack_rdata`` flops and the clock pins of
four memories. The flow held the memories' clock pins off the tree and hung
them on it afterwards, near each memory. With leaf gates (run 03) the
ungated leaves are few and far from the memories, so the buffers went onto
upper nets instead: in run 03 one BUFx2 of the tree drove three memory
buffers 80 to 100 um away, with 248 ps of slew and 118 ps of delay, and the
flops below it (``u_rst_sync.released_n``, ``u_seq.en_fpipe``,
``en_bpipe``, ``rank_was_open``) came up to 121 ps late. The memory buffer
itself, a BUFx2 on both clock pins of ``u_src``, gave 384 ps.

A trial tree with the memories left on ``clk`` put their clock pins at 384
to 396 ps against a flop mean of 384 ps at the slow corner, with 26 to 29 ps
of slew, so the tree builder balances them with the flops by itself. The
detour is gone from ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``. Only
the eight top-level gates ``u_cg_*`` are placed beside the ``clk`` pin; the
RTL's leaf gates and the synthesized ones stay where placement put them, and
the tree builder builds below every gate (2,036 buffers, depth 7 to 11, 26 ps
of skew, clock wires estimated on M5).

.. list-table::
   :header-rows: 1

   * - sign-off item
     - whole run
     - run 03
     - this run
   * - slew/func/SS
     - 21 pins, 367 ps
     - 1 pin, 384 ps
     - 0 pins, worst 205 ps
   * - clock slew at TT
     - 81 pins, 217 ps
     - 35 ps
     - 25 ps
   * - port_skew/func/SS/clk
     - 74 ps
     - 121 ps
     - 15.5 ps
   * - setup/func/SS
     - -882 ps
     - +45 ps
     - +27.6 ps
   * - hold, all modes, FF
     - -155 ps
     - +8.8 ps
     - +9.6 ps

``--only slack,electrical,clocks`` passes all 65 items, and ``--only
exceptions,sdc,constrained`` all 45: 15 exceptions, each matching paths and
carrying its own reason, 668 excepted endpoints, longest bound 1 ns. The
``set_sense`` on the clock select is gone; in the functional mode all 98
clock pins of ``reg_port`` take ``reg_clk`` alone, and no clock pin has two
clocks. The rest of sign-off (drc, routing, lvs, gatesim, equivalence) was
not run on this layout; the router reported no violations.
