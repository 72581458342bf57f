Speed grade 1200
================

The speed grade is release 1.1's RTL and bench (the released sources with
``eco/rtl.patch`` and ``eco/bench.patch``) laid out anew with ``clk`` at
833.3 ps, judged by ``signoff/tavistock_1200.toml`` against the locked
limits of that name. This record covers the runs from the first read of
1.1 at the new period to the layout that the README's 1.2 table comes
from. All runs were made on the main tree on 2026-12-24, with the layout at
``NUM_CORES=6``; the flow's figures are its own estimates at the slow
corner (placement, after the tree, at global route), the sign-off figures
come from whole sign-off runs.

1.1 at 833.3 ps
---------------

``make path-classes`` timed 1.1's routed ECO database with its extracted
parasitics, the grade's constraints and the slow corner. It missed by
123.7 ps, TNS -81.9 ns, on 1,456 endpoints, spread over every arithmetic
unit (the specification's section Speed grade 1200 has the table)::

    u_fpipe.u_horizontal.g_lane[*].main_term   -123.7 ps   75 ends
    u_bpipe.u_compensate.product               -120.9 ps   48 ends
    u_sad.s3_pair                              -119.1 ps   88 ends
    u_mv_cost.magnitude_x                      -116.6 ps   33 ends
    u_res_out.res_data (from res_ready)        -112.1 ps   64 ends

Runs
----

The first trial synthesized at 833.3 ps with LVT and RVT and placed in
1.0's floorplan. Its placement report showed -789 ps on every register
port flop's scan enable: in the flow ``scan_en`` counted from ``clk``, and
twelve core periods end 0.4 ps before a ``reg_clk`` edge. The flow now
times ``scan_en`` from ``reg_clk``. After the tree the trial then stopped
on its own check that every port keeps a buffer: timing repair had taken
out the buffers of ``scan_en`` and ``test_mode``, and in the next trial
those of ``res_data``. The grade's flow now keeps every port buffer
(``FLOW_KEEP_PORT_BUFFERS``) and buffers the outputs that placement left
on an inverter.

With LVT and RVT only, repair after the tree left -92 ps. With SLVT in
synthesis and in repair the same run left -36 ps after the tree, met at
global route (+1.3 ps) and routed clean, and its whole sign-off passed
setup by +12.5 ps and hold by +15.3 ps, but failed ``frozen``: 595 pins
had moved, because the pin step placed them from the grade's own
placement inside 1.0's bands.

With every pin where 1.0's final layout has it (``flow/pins_1200.tcl``),
the third trial missed by 77 ps after the tree and 37.5 ps at global
route. The worst class was ``res_ready`` to ``res_data``: the placer had
put the result queue beside the ranker on the west side (x 12 to 38 um),
190 um from its pins::

    res_ready (in)  450.0 ps input delay
    res_ready_port_buffer  55.2
    ... 6 cells, a fanout of 66 ...
    u_res_out.res_data[44]/D   slack -89.2 ps (after the tree)

The fourth trial holds the result queue's 584 named cells in a region of
24 x 44 um by the east edge (``flow/floorplan_post_1200.tcl``). It met
after the tree (+2.4 ps) and at global route (+9.2 ps), and is the
grade's layout.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS
     - TNS
     - hold at FF
     - SLVT share
     - cells
     - cell area
     - utilization
     - power
     - VDD drop
     - wire
   * - 1.1 read at 833.3 ps
     - -123.7 ps
     - -81.9 ns
     - +13.1 ps (1.0 GHz)
     - 0%
     - 66,299
     - 10,541 um2
     - 57.6%
     - 119.1 mW (1.0 GHz)
     - 1.57%
     - 431,120 um
   * - LVT and RVT, after the tree
     - -92.2 ps
     - -21.3 ns
     - +1.6 ps (flow)
     - 0%
     - 
     - 
     - 
     - 
     - 
     - 
   * - SLVT, own pins, sign-off
     - +12.5 ps
     - 0
     - +15.3 ps
     - 11.3%
     - 67,333
     - 10,619 um2
     - 57.9%
     - 143.5 mW
     - 1.90%
     - 430,980 um
   * - 1.0's pins, at global route
     - -37.5 ps
     - -2.3 ns
     - +18.0 ps (flow)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 1.0's pins and the result queue's region, sign-off
     - +16.6 ps
     - 0
     - +14.4 ps
     - 12.7%
     - 66,819
     - 10,559 um2
     - 57.7%
     - 143.6 mW
     - 1.89%
     - 455,616 um

The flow's own figures of the last run are -100.8 ps at placement, +2.4 ps
after the tree and +9.2 ps at global route, with hold at 18.0 ps. Its
worst classes on the flow's extraction are the vertical and horizontal
filter results (+8.1 and +11.7 ps), a sequencer enable (+8.8 ps) and the
SAD pairs (+12.2 ps). The grade's SLVT goes to the clock tree (2,132
buffers, all SLVT as the tree builder chose them), the pipes (10.3% and
9.7% of their cells), the SAD tree (13.8%) and the result queue (20.7%).

Sign-off
--------

``signoff run signoff/tavistock_1200.toml -j 8 --record`` on that layout
(DEF sha256 ad6c40791b463175, 26.5 minutes, 12.4 GB at most) gave::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  bench        15 of 16 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  gatesim      22 of 24 items passed
    SIGNOFF OPEN tavistock_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

with setup +16.6 ps at SS and hold +14.4 ps at FF, port registers within
11.5 ps of their mean, 143.6 mW, a drop of 1.887% on VDD (13.2 mV at
``u_src``) and 1.749% on VSS, and no DRC marker on the default draw. The
figures are in runs/signoff.csv. ``scripts/open_items.py`` on its report
passed (five failed items, five rows); on the run before the pins were
fixed it failed on ``frozen`` and ``record``, as it must.

The own checks on the same layout (``make g1200-own-checks``, at
``CHECK_PERIOD_NS=0.8333`` with the grade's constraints) passed 7 of 7:
idle 2.63% and quarter load 25.48% of full load, 99.56% of flops gated, SLVT
12.74%, scan shift through 16 chains, BIST and the macro enables. The bench
runs at 834 ps there as well, which moves the absolute power by 0.08%; the
enables and BIST runs count cycles and run at 1 ns.

The bench at 833.3 ps
---------------------

The bench toggles ``clk`` every ``period_ns / 2`` at a 1 ps precision, so
``+period_ns=0.8333`` gives 417 ps half periods and a clock of 834 ps
(32,184.3 ns at cycle 38,590), while ``race_write`` places its writes with
``clk_edge_after``, which counts edges at 833.3 ps. After about 1,200
cycles its edge is off by one::

    ERROR at 32184.3 ns, cycle 38590: descriptor 74 did not move at the edge -2 cycles from the write
    ERROR at 32355.6 ns, cycle 38796: descriptor 75 moved before the edge -1 cycles from the write
    ERROR at 33041.0 ns, cycle 39617: descriptor 79 did not move at the edge 3 cycles from the write

The same binary passes ``regs`` at 0.834 ns and fails at 0.8335 ns, which
it also draws at 834 ps. ``make check-g1200-bench`` builds the bench on the
grade's RTL and runs all twelve runs at 0.834 ns (12 passed) and at
0.8333 ns (11 passed, ``regs`` failed). The five rows in ``tb/pending``
name the failing case; coverage and mutants need every run to pass on the
clean RTL, so they did not run on the grade at all. Its RTL and bench are
1.1's, on which both passed.

What was not run or stays open
------------------------------

- The grade's coverage and mutants did not run (above).
- The grade's ten planted faults ran first in ``signoff run
  signoff/tavistock_1200.toml -j 3 --only faults`` on the same layout:
  ``PASS faults 10 of 10 items passed, 3331 s``. They run again in the
  grade's whole sign-off of the release run.
- The clock tree is SLVT throughout. It was kept, since the total is 12.7%
  against 28%, and no RVT tree was tried.
- DRC ran on the default draw of 74 of the 368 windows only.

Left from 1.1
-------------

**Final equivalence.** ``make equivalence-final`` on the ECO's final
netlist (``EQUIV_FINAL_NETLIST``, ``EQUIV_FINAL_DESIGN=eco/design.json``,
``EQUIV_FINAL_HINTS=build/eco/synth/hints``, two threads, a 2,400 s budget;
``make eco-equivalence-final`` now gives the same job) proved it equal to
the patched RTL in 65 s, with 23 register words (354 bits) brought out as
ports; a second run at the old 1,200 s budget took 49 s. The rtl check of
1.1 (``--only rtl``) again left 163 points to random cycles: 71 bits of
the forward pipe's products, 73 of the backward pipe's, 10 of
``u_direct.fwd_x`` and 9 of ``fwd_y``. Every one is an observed bit of
that proof. A copy of the netlist with one product bit held inverted
(``u_fpipe.u_compensate.product[3][5]``) failed it, with the one
difference on that bit. Why the earlier run gave no answer in 1,200 s was
not found.

**Hold.** Timing 1.0's and 1.1's routed databases side by side at FF, the
worst internal hold of 1.1 (the scan hop from ``u_mv_cost.half_cost[0][6]``
to ``u_res_out.entry[1][221]/SI``) lost 0.156 ps:

.. list-table::
   :header-rows: 1

   * - 
     - 1.0
     - 1.1
   * - launch clock, early
     - 173.475 ps
     - 173.529 ps
   * - capture clock, late
     - 199.498 ps
     - 199.710 ps
   * - slack
     - +13.751 ps
     - +13.595 ps

The clock cells are the same on both. The ECO's new wires add coupling to
released clock nets (``clknet_0__014014_`` +0.158 fF, 0.113 fF of it to the
new net ``eco1_net_6``), and timing 1.1's database with 1.0's parasitics
gives 1.0's arrivals exactly, so the change is parasitic. The port path
(``bwin_data[125]``) moved because its budget counts from the register
whose arrival lies nearest the mean, and the ECO's 0.057 ps shift of the
mean chose another register; mode for mode, func went from +13.3 to
+14.3 ps and shift from +14.5 to +13.1 ps at sign-off. A round that puts a
buffer before every internal end under 1.0's +13.75 ps, with every other
cell locked, was tried on a copy of 1.1's database: one buffer and two
rerouted nets, no routing or antenna violation, internal hold +14.61 ps,
setup unchanged at +42.98 ps. It was not made part of the ECO stage, which
would move 1.1's layout and its sign-off and DRC windows, so 1.1 keeps its
+13.6 ps and the integration notes give that figure.


DRC windows on the west edge
----------------------------

The first sampled DRC runs left four touched windows on the west edge
unchecked: (0,10), (0,11), (0,12) and (1,10). On 24 December 2026 further
seeds were drawn on the same ECO layout (DEF sha256 ``51c083c39f51bea4...``,
unchanged before and after) with two runs of 2 cores at a time. Each seed
cuts all 74 of its windows within about two minutes of its start, so the cut windows were read
(``scripts/drc_windows.py``) and every seed that drew none of the windows
still missing was stopped. Those seeds count for nothing. A seed that
drew a missing window was kept to its end::

    signoff run signoff/tavistock_eco1.toml --only drc --seed N -j 2 \
        --out /var/cache/tavistock/drc_eco/seedN

The default draw was run the same way without ``--seed``. Seeds 1 to 8 were
not run again. The map's other touched windows come from seeds 14, 15 and 16
instead. They had been cut and stopped during the drawing, and were then
run in full. A rerun draws the same windows as the first cut of its seed. Every run below passed its deck with no violations.

============  ===========================  ==================  =========
Run           Missing windows it checked   Started (UTC)       Wall time
============  ===========================  ==================  =========
default       none                         02:17               25:48
seed 24       (1,10)                       02:45               25:35
seed 25       (0,10)                       02:50               26:52
seed 28       (0,11)                       03:18               29:29
seed 16       none (map only)              03:18               29:32
seed 14       none (map only)              03:47               32:01
seed 15       none (map only)              04:21               27:50
============  ===========================  ==================  =========

112 seeds were stopped after their windows were cut: 9 to 13, 17 to 23, 26,
27, 29 to 92 and 151 to 184. Seeds 27, 30 and 71 drew (0,10), seed 151 drew
(0,11), and seeds 53, 55, 61, 87, 89, 91 and 156 drew (1,10). Each of them
was stopped only after a passing run had checked that window. The draw was
closed at 06:03 because a run takes up to 32 minutes, which left no room for
another seed to finish by 06:30. The seven kept runs give this map::

    $PYTHON_EXE scripts/eco_windows.py --start build/flow/final/tavistock.def \
        --final build/eco/final/tavistock.def DEFAULT SEED24 SEED25 SEED28 SEED16 SEED14 SEED15
    eco windows: 105 changed cells and 173 changed nets touch 34 of 368 windows; the DRC runs checked 220, 33 of them touched
    ..#.##....#.#..#.......
    #.#..#...##...##.......
    .....#....#.###.##.....
    !..###...#########.....
    E.##.###.########......
    EEEE########.######.##.
    EEEEEEE####....###...##
    EEEEEEE####E######..##.
    EEEE##E############.#..
    #EEE######.##########..
    #EEE#################..
    #.EE##.#.#########.##..
    #....#....#.#########..
    ###...#..#...###.####..
    #.##.#..##....##.###...
    ..#..#...##...#........
    FAIL: 1 touched windows were not checked: (0,12)

The seven runs cover 33 of the 34 touched windows. Window (0,12) (x 0 to
9.9 um, y 113.8 to 123.3 um) is still not checked. It holds part of the new
port buffers of ``desc_data[127:122]`` and their nets. No draw on this machine
has reached it, and that is 119 draws in all (the default and seeds 9 to 92
and 151 to 184). Seeds 1 to 5 did not reach it either. The draw is not uniform
over the die. Across those 119 draws most core windows came up ten times or
more, while 29 of the 368 windows never came up. Further seeds are therefore
unlikely to reach (0,12).

As a stand-in for that one window, ``make check-eco-undrawn-window``
(``scripts/drc_window.py``) clips the ECO's GDS to window (0,12) and to its
neighbours (0,11) and (0,10), which seeds 28 and 25 checked, each with 1 um
around it and flattened, runs the flow's KLayout deck on each clip and
compares the rules that have markers wholly inside each window less 0.5 um
at its edge. A rule in (0,12) that neither neighbour shows fails it::

    window (0,12): V2.M3.AUX.2 62, V4.M5.AUX.2 124, V5.M6.AUX.2 17, V6.M7.AUX.2 168, V7.M8.AUX.2 854
    window (0,11): V2.M3.AUX.2 62, V4.M5.AUX.2 124, V5.M6.AUX.2 10, V6.M7.AUX.2 84, V7.M8.AUX.2 700
    window (0,10): V2.M3.AUX.2 62, V4.M5.AUX.2 124, V5.M6.AUX.2 10, V6.M7.AUX.2 84, V7.M8.AUX.2 735
    PASS: window (0,12) shows only rules that the reference windows show

The only markers inside are via enclosures on the supply straps, which the
neighbours show too and sign-off passed there. A copy of the GDS with a
10 x 10 nm M3 square planted at (5, 118) failed it::

    FAIL: window (0,12) has markers of rules that no reference window shows: M3.A.1, M3.W.1

This is the project's own check, not sign-off's drc; it judges by rule against the
neighbours, not against sign-off's list of the rules that stock blocks
break, so window (0,12) stays open for sign-off.
