The bench's clock at 833.3 ps
=============================

Defect
------

The bench toggled ``clk`` every ``period_ns / 2`` at a 1 ps time
precision, so ``+period_ns=0.8333`` drew 417 ps half periods and ``clk``
ran at 834 ps, while ``clk_edge_after`` and ``race_write`` place their
edges at multiples of 833.3 ps. The race writes drifted 0.7 ps a cycle.
Sign-off's bench on the speed grade, run on a worktree of commit 8cc2152
(the bench before the fix)::

    signoff run signoff/tavistock_1200.toml -j 2 --only design,bench --out /var/cache/tavistock/s19/old_g1200_bench
    OPEN  bench        15 of 16 items passed, 30 s
    ERROR at 32184.3 ns, cycle 38590: descriptor 74 did not move at the edge -2 cycles from the write
    ERROR at 32355.6 ns, cycle 38796: descriptor 75 moved before the edge -1 cycles from the write
    ERROR at 33041.0 ns, cycle 39617: descriptor 79 did not move at the edge 3 cycles from the write
    BENCH FAIL: 3 errors in test regs

Fix
---

Commit 8d595be changes the bench's time precision from 1 ps to 1 fs.
Every delay that the bench computes from ``+period_ns`` (the half and
quarter periods and the 0.15-period drive delay) and from ``reg_period``
is then drawn exactly for periods given to four decimals, so the clock it
draws is the one its edge arithmetic assumes. Each run also prints the
period that it drew, from the times of its first and last rising edges of
``clk``. No check is removed, loosened, skipped or made to depend on the
period. The 1.1 bench patch changes only its context (the line after its
first hunk's header, and the line numbers of the later hunks).

The whole diff of both files, as ``git diff 8cc2152 8d595be --
tb/tavistock_tb.sv eco/bench.patch`` prints it (25 lines added and 6
removed, in 72 lines of diff)::

    diff --git a/eco/bench.patch b/eco/bench.patch
    index c9f7c34..708c96d 100644
    --- a/eco/bench.patch
    +++ b/eco/bench.patch
    @@ -108,10 +108,10 @@ diff -ru a/tb/tavistock_tb.sv b/tb/tavistock_tb.sv
     @@ -1,4 +1,4 @@
     -// Self-checking top-level testbench of Tavistock-MD, driven by the command and data files in tests/cases
     +// Self-checking top-level testbench of Tavistock-MD, driven by the command and data files in build/eco/src/tests/cases
    - `timescale 1ns/1ps
    - `default_nettype none
    - 
    -@@ -170,6 +170,7 @@
    + // Time precision 1 fs: the clocks' half periods, the drive delay and the edge arithmetic below are all drawn
    + // exactly for any +period_ns given to four decimals, so the clock that the bench draws is the one it assumes
    + `timescale 1ns/1fs
    +@@ -185,6 +185,7 @@
        );
      
        // Test data
    @@ -119,7 +119,7 @@ diff -ru a/tb/tavistock_tb.sv b/tb/tavistock_tb.sv
        string test_name;
        string data_dir;
        logic [127:0] command_mem [COMMAND_DEPTH];
    -@@ -1418,13 +1419,13 @@
    +@@ -1437,13 +1438,13 @@
          $display("test %s, clk %0.3f ns", test_name, period_ns);
      
          // Data files, each checked by its trailer
    diff --git a/tb/tavistock_tb.sv b/tb/tavistock_tb.sv
    index 7b3a205..92696c9 100644
    --- a/tb/tavistock_tb.sv
    +++ b/tb/tavistock_tb.sv
    @@ -1,5 +1,7 @@
     // Self-checking top-level testbench of Tavistock-MD, driven by the command and data files in tests/cases
    -`timescale 1ns/1ps
    +// Time precision 1 fs: the clocks' half periods, the drive delay and the edge arithmetic below are all drawn
    +// exactly for any +period_ns given to four decimals, so the clock that the bench draws is the one it assumes
    +`timescale 1ns/1fs
     `default_nettype none
     
     module tavistock_tb;
    @@ -79,6 +81,19 @@ module tavistock_tb;
         end
       end
     
    +  // Rising edges of clk, the first and the latest, so that each run reports the period it drew
    +  longint clk_rises = 0;
    +  realtime first_rise = 0.0;
    +  realtime last_rise = 0.0;
    +
    +  always @(posedge clk) begin
    +    clk_rises++;
    +    if (clk_rises == 1) begin
    +      first_rise = $realtime;
    +    end
    +    last_rise = $realtime;
    +  end
    +
       // The register clock runs at 10 ns on an odd phase, so its edges never meet the core clock's. The register and
       // reset runs take it 30 ps slow instead (or +reg_period_ns), so that its rising edges step through every phase
       // of clk in 10 ps steps, one in a hundred meeting a clk edge.
    @@ -222,6 +237,10 @@ module tavistock_tb;
       endtask
     
       task automatic finish_run();
    +    if (clk_rises > 1) begin
    +      $display("- clk rose %0d times, first at %0.6f ns and last at %0.6f ns: drawn at %0.6f ns a cycle", clk_rises,
    +               first_rise, last_rise, (last_rise - first_rise) / real'(clk_rises - 1));
    +    end
         if (errors == 0) begin
           $display("BENCH PASS");
         end

Runs with the fixed bench
-------------------------

Speed grade at 0.8333 ns. Sign-off's bench in the grade's release-bar run
on the main tree at commit 04853d9 (below) passed 16 of 16 items. Every
run drew ``clk`` at 0.833300 ns a cycle. The register run drew 40,089
rising edges, the first at 0.416650 ns and the last at 33,405.747050 ns,
which is 833.300 ps a cycle::

    - reg_clk rose at 100 of 100 phases of clk, and register requests were sampled at 100
    - clk rose 40089 times, first at 0.416650 ns and last at 33405.747050 ns: drawn at 0.833300 ns a cycle
    BENCH PASS

The grade's FIGURE lines moved with the clock from 834 to 833.3 ps
(workload window 12,842 to 24,251 ns before, 12,831.570 to 24,231.114 ns
after); cycles per MB (114), latency (146 cycles) and the half-rate
figure (183.92) are unchanged.

1.0 and 1.1 at 1.0 ns. Sign-off's lock, design and bench ran on 1.0 and
1.1 with the fixed bench (``--out /var/cache/tavistock/s19/v10_bench`` and
``v11_bench``) and, on a worktree of commit 8cc2152, with the bench before
the fix (``old_v10_bench``, ``old_v11_bench``). All 24 runs passed with
both benches, and the FIGURE lines of each of the twelve runs of each level
are the same line for line before and after the fix::

    bench_cycles_per_mb=114 bench_lanes=8 bench_workload_start_ns=15160 bench_workload_end_ns=28840
    bench_quarter_start_ns=3642.5 bench_quarter_end_ns=8762.5 bench_idle_start_ns=2237.5
    bench_idle_end_ns=7237.5 bench_latency_cycles=146 bench_halfrate_cycles_per_mb=183.92

Phase sweep at 833.3 ps
-----------------------

Row 29 of the design review asks for register requests sampled at every
one of the 100 phases of ``clk``. With ``reg_clk`` at 10.03 ns the grade's
register run reaches 98 of them at 833.3 ps. 10.03 ns is twelve ``clk``
periods plus 30.4 ps, a step of 3.648% of ``clk``, which is not a whole
number of 1% bins. A reg_clk of twelve periods plus 25.0 ps, 10.0246 ns,
steps by 3.000%, and 3 is prime to 100, so its edges reach every bin as
10.03 ns does at 1.0 ns. Four values were run on the grade's RTL at
0.8333 ns (``+test=regs +reg_period_ns=X``, all passing):

.. list-table::
   :header-rows: 1

   * - ``+reg_period_ns``
     - step of ``clk``
     - reg_clk rose at
     - requests sampled at
   * - 10.03 (the bench's default)
     - 3.65%
     - 100 of 100
     - 98
   * - 10.0079
     - 1.00%
     - 100 of 100
     - 99
   * - 10.0246
     - 3.00%
     - 100 of 100
     - 100
   * - 10.0579
     - 7.00%
     - 100 of 100
     - 87

The grade's design description gives its register run
``+reg_period_ns=10.0246`` (commit d96f3dd), and ``scripts/sim_bench.sh``
takes the same plusarg from it, so ``make check-g1200-bench`` runs what
sign-off runs (12 of 12 passed at 0.8333 ns; a design description with a
run that the script does not know makes it fail, exit 2). The grade's reset
run keeps 10.03 ns and samples 81 phases, as 1.0's reset run samples 79;
row 29 asks for every phase of the register run only.

The speed grade's release bars
------------------------------

With the fixed bench, the grade's whole sign-off with the release bars ran
on the main tree with the files of commit 04853d9 (its layout the one of
``releases.sha256``, DEF ad6c40791b463175), from 15:59 to 16:53 UTC::

    signoff run signoff/tavistock_1200.toml -j 8 --release --out /var/cache/tavistock/s19/g1200_release
    PASS  bench        16 of 16 items passed, 261 s
    PASS  coverage     3 of 3 items passed, 785 s
    PASS  gatesim      24 of 24 items passed, 1172 s
    PASS  mutants      2 of 2 items passed, 1372 s
    PASS  faults       10 of 10 items passed, 1780 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tavistock_1200: 31 passed; not applicable: antenna, rebuilt, levels

- Coverage: 99.85% of lines and 99.51% of branches.
- Mutants: 28 of the 30 non-equivalent mutants of the whole draw caught
  (93.3%; two more are equivalent) and 18 of 20 of the control draw (90%),
  the same counts as 1.1's. The four survivors are 1.1's, in files that
  the grade shares with 1.1 byte for byte: survivor 4
  (``u_bpipe.u_read.pass_ce_b_odd`` stuck at 1), which only adds reads and
  which the own check ``make check-enables`` fails on; survivors 9
  (``u_mv_cost.info_valid`` inverted), 94 (``u_fpipe.u_read.pass_ce_a_even``
  inverted) and 99 (``u_ranker.candidate_valid`` stuck at 1), which the
  unbounded proofs ``make prove-survivor-9-eco``, ``prove-survivor-94`` and
  ``prove-survivor-99`` show change no output of their units. No check was
  added to the bench, since none of the four reaches a port.
- Gate-level runs: all twelve runs on the synthesis and on the final
  netlist, the register run with ``+reg_period_ns=10.0246``.
- Timing and power are those of the layout before: setup +16.6 ps at SS
  (``u_sad.s2_src[48]`` to ``u_sad.s3_pair[1][34]``), hold +14.4 ps at FF in
  both modes, 143.7 mW (143.6 mW when the bench drew 834 ps), drop 1.89% on
  VDD and 1.75% on VSS.

The rtl check left 162 compare points to 20,000 random cycles (70 product
bits of the forward pipe's compensation, 74 of the backward pipe's, 9 of
``u_direct.fwd_x`` and 9 of ``fwd_y``). ``make g1200-equivalence-final``
on the grade's final netlist (six threads) brought 23 register words (354
bits) out as ports and proved the netlist equal to the grade's RTL in
99 s. Every one of the 162 points is a bit of an observed word.
