Trial synthesis and the choice of LANES
=======================================

The first synthesis of the whole design, with scan-ready flops, the root
clock gates and the registers kept as the RTL names them, was run at the slow
corner with LVT and RVT cells and the 1.0 ns clock (``make synth``, tree of
commit 0ea1e5e).

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - flops
     - 13,164
   * - clock gates
     - 8
   * - combinational
     - 35,231
   * - buffers and inverters
     - 15,898
   * - macros
     - 11
   * - total
     - 64,314

The planned size was about 50,000 cells. Most of the difference is in three
places: ``pred_buf`` keeps the pass 1 predictions of both pipes in 4,096 flops
with a 32-way read multiplexer (about 7,200 cells), each interpolation pipe
takes about 13,300 cells, and ``sad_tree`` about 4,900.

LANES could be set anywhere from 6 to 10 to move the size, but only 8 meets
the throughput. A pass streams 19 reference rows at 16 pixels a cycle, so it
can never be shorter than 38 cycles, and three passes take 114 cycles whatever
the lane count. Nine or ten lanes therefore add area and give nothing (114
cycles against a budget of 1024/10 = 102.4). Six or seven lanes need three
cycles a row, 57 cycles a pass and 171 a MB, over the budget of 1024/6 = 170.7
and 146.3, unless output rows were packed across row boundaries, which this
design does not do. LANES stays at 8 and the measured count becomes the
corrected planned size: about 63,000 cells at synthesis. The specification's
ceiling for the block is 100,000 cells.

A later build put a plain flop after each reset synchronizer. The register
resets then no longer come through the synchronizer's asynchronous clear, and
synthesis can turn enables into leaf clock gates (run 03).
