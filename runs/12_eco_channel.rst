Channel ECO (release 1.1)
=========================

Release 1.1 returns each descriptor's channel with its result. It is made
as a functional ECO on the routed database of release 1.0 (commit efd60c6,
DEF sha256 695659a920cb7e5e), by the scripted stages in ``eco/``: synthesis
of the patched RTL, the patch computed from the two synthesis netlists
(``eco/patch.py``), a first round that adds the cells with every released
cell locked, stitches the new flops into the chains and routes
incrementally (``eco/layout.tcl``), a second round for hold
(``eco/repair.tcl``), and the flow's own final steps. This record covers
the runs on the way to the layout of commit b98cff5. The release run
itself is in ``13_release_1_1.rst``.

The patch
---------

Synthesis of the patched RTL gives 51,939 cells against the release's
51,868, so 71 more, and 18 new flops (``u_desc_in.channel``,
``u_seq.info_channel``, ``u_ranker.channel``). The patch compares every
register's next-state function in the two netlists and finds 12 changed
registers besides the new ones: the result queue's channel bits
``u_res_out.entry[0..1][238..243]``, which held constant zeros. Their fan-in
cones, back to registers and ports, are 44 logic cells and 101 nets. The
new flops take the clock net of a neighbour that sits behind a clock gate
with the same enables, and 12 cells that gave the queue bits their zeros
are swept.

Runs and fixes
--------------

The first rounds took nets of the released layout whose simulated values
matched a cone's nets, to copy fewer cells. Sign-off's equivalence then
failed on 12 registers::

    fail registers: 12 of 13183 registers' next states differ from the synthesised netlist:
    u_ranker.channel[0], ... u_seq.info_channel[0], ...

Distinct gates of the release (the parameter sets' clock gate enables in
``u_csr``) agreed on every random pattern, so a match by value was not a
proof. The patch now copies the cones whole, back to registers, ports and
macros, and leaves out only the synthesis netlist's fanout buffers. A
released net that reaches new cells far away gives them the nearest net of
its own buffer and inverter tree with the same polarity, and past 25 um a
new buffer beside them.

Before that, 12 NOR2 inputs on a reset branch 80 um from its driver broke
the slew limit (0.3456 ns against 0.32 ns), which the local driver fixed.

Hold failed on the six new descriptor ports (-13.6 ps at SS), since their
minimum input delay is 0, as for the other descriptor bits, which the
release's flow had repaired. The second round inserts delay buffers in
front of each ECO endpoint that is short of the flow's 18 ps margin. Its
first version timed the layout with no wires (the tool's extraction reaches
the timer only through a parasitics file), so sign-off still read +3.6 ps
on a new scan hop. It now writes and reads the extracted parasitics. The
flops that share a clock net with a new flop are checked again too, since
their clock arrives later: ``u_ranker.clamped[3]`` had fallen to +11.7 ps.

The goal on rerouted nets was first set from the 91 nets of the patch that
matched released nets, and the whole-cone patch gives 101, so the bound is
202.

Result
------

The ECO sign-off on the layout of commit b98cff5 (``signoff run
signoff/tavistock_eco1.toml -j 10 --record``) gave ``SIGNOFF PASS
tavistock_eco1: 29 passed``, with the frozen items and goals met:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (efd60c6)
     - 1.1 ECO (b98cff5)
   * - cells after layout
     - 66,206
     - 66,299
   * - cell area
     - 10,527.6 um2
     - 10,541.3 um2
   * - setup slack (SS)
     - +47.4 ps
     - +47.4 ps
   * - hold slack (FF), worst of both modes
     - +13.3 ps
     - +13.1 ps
   * - static drop, VDD
     - 1.573%
     - 1.573%
   * - power
     - 119.12 mW
     - 119.12 mW
   * - clock and port skew
     - 42.8 and 21.5 ps
     - 42.9 and 21.6 ps
   * - wire length
     - 429,320 um
     - 431,120 um
   * - cells added, removed, moved
     - 
     - 105, 12, 0
   * - nets rerouted
     - 
     - 185

The worst hold of 1.1 is a port path, ``bwin_data[125]`` in shift mode, at
+13.1 ps against +14.5 ps in 1.0. Its cells and wires are those of 1.0.
The port budgets count from the mean clock arrival at the port registers,
and the six new port flops join that mean, which is taken to be the cause;
it was not traced further. The worst path inside the block,
``u_pred_buf.words[14][117]`` to ``words[8][117]``, is +14.1 ps at FF in
both releases.

The DRC windows are in ``13_release_1_1.rst``.
