Release run
===========

``make release`` on a clean checkout of commit efd60c6 rebuilt every result
from synthesis to GDS and the hand-off views, ran the whole sign-off, the
project's own checks, and then ``signoff run signoff/tavistock.toml
--release`` with its planted faults. The checkout stood beside the
specification's limits, so the lock was compared too. The run started
with an empty ``build/`` and an empty ``HOME``, with the layout at
``NUM_CORES=6`` and sign-off at 10 cores.

Runs on the way
---------------

- The same target on a clean checkout of commit 2d9d8cc was cut off by a
  machine stop while it ran the faults. Every check before them had
  passed.
- On commit 92d5de6 the run was stopped on purpose to add the proof on
  mutant 94 (commit ebd13c8).
- On commit ebd13c8 the run was cut off by another machine stop during
  the faults.
- A fourth run on ebd13c8, on a new machine, had passed the whole
  sign-off up to ``routing`` when it was stopped to add two checks for
  items that were still open: the unbounded proof of ``MB_COUNT``'s wrap
  (commit 0353deb) and the 5% balance of the final netlist's scan chains
  in ``check-scan``, with a tenth planted fault (commit efd60c6). Neither
  changes a file that the layout reads.

The layout of every run since commit 25fd781 is the same: DEF sha256
695659a920cb7e5e, SPEF 64130e1498deccf6.

Verdicts
--------

``make release`` ended with exit 0 after 5,340 s. Its three sign-off
steps gave (runs/signoff_report.txt has the lines)::

    signoff run signoff/tavistock.toml -j 10
    SIGNOFF PASS tavistock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make own-checks
    7 passed, 0 failed
    signoff run signoff/tavistock.toml -j 10 --release --out build/signoff/release
    PASS  faults       10 of 10 items passed, 1366 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tavistock: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock (2 of 2 locked files the same) passed in both sign-off runs. Each
of the ten faults made its check exit 2 with the expected message, and
each check passed on the clean copy::

    res_valid_no_reset          check-xcheck       'res_valid is x after reset'
    turned_window_macro         floorplan check    'u_bwin_p0_even.u_macro is MX, not R180'
    abstract_without_res_valid  views check        'netlist port res_valid has no LEF pin'
    sad_tree_ungated            check-gated-flops  "below the specification's 95"
    unbalanced_scan_chains      check-scan         'differ by more than 5%'
    slvt_repair                 check-slvt         "above the specification's 28"
    crossed_scan_chains         check-scan         'the chains of the netlist are broken'
    stuck_source_bit            check-mbist        'BIST_FAIL 00000400, expected 00000000'
    read_enable_stuck           check-enables      'u_fwin_p0_odd read-enabled in'
    clock_gates_open            check-power        'FAIL: idle share'

Own checks
----------

From the run (runs/own_checks.txt)::

    check-power        PASS   642 s  idle_share_pct 2.13  quarter_share_pct 25.17
    check-gated-flops  PASS     3 s  gated_flops_pct 99.56
    check-slvt         PASS     2 s  slvt_share_pct 0.00
    check-xcheck       PASS     3 s
    check-scan         PASS     7 s  chain lengths 822 to 823 flops
    check-mbist        PASS     7 s
    check-enables      PASS     7 s  window_mbs 120, idle_enables 0

Standard-cell power from the netlist runs at TT: full load 28.439 mW
(clock 7.595), quarter load 7.159 mW, idle 0.607 mW.

Timing paths
------------

Five worst paths of each mode from the whole sign-off run's reports
(``python3 scripts/signoff_paths.py build/signoff/tavistock``; slack in
ns; ``/SI`` ends at a scan input)::

    func setup at SS
      0.0474  u_fpipe.token_half[9] -> u_fpipe.u_horizontal.g_lane[5].main_term[18]/D
      0.0534  u_bpipe.token_half[4] -> u_bpipe.u_compensate.product[9][15]/D
      0.0547  u_sad.s2_src[32] -> u_sad.s3_pair[3][25]/D
      0.0553  u_sad.s2_src[48] -> u_sad.s3_pair[2][34]/D
      0.0569  u_sad.s2_src[32] -> u_sad.s3_pair[0][25]/D
    func hold at FF
      0.0133  bwin_data[125] -> u_bfill.hold_data[125]/D
      0.0141  u_pred_buf.words[14][117] -> u_pred_buf.words[8][117]/SI
      0.0149  u_mv_cost.half_cost[0][6] -> u_res_out.entry[1][221]/SI
      0.0153  fwin_data[111] -> u_ffill.hold_data[111]/D
      0.0154  fwin_data[94] -> u_ffill.hold_data[94]/D
    shift setup at SS
      5.5104  res_ready -> u_res_out.res_data[63]/D
      5.5104  res_ready -> u_res_out.res_data[47]/D
      5.5141  res_ready -> u_res_out.res_data[16]/D
      5.5145  res_ready -> u_res_out.res_data[10]/D
      5.5153  res_ready -> u_res_out.res_data[6]/D
    shift hold at FF
      0.0141  u_pred_buf.words[14][117] -> u_pred_buf.words[8][117]/SI
      0.0145  bwin_data[125] -> u_bfill.hold_data[125]/D
      0.0149  u_mv_cost.half_cost[0][6] -> u_res_out.entry[1][221]/SI
      0.0157  u_fpipe.u_vertical.g_lane[7].outer_term[11] -> u_fpipe.u_vertical.g_lane[7].main_term[9]/SI
      0.0161  u_ffill.hold_data[40] -> u_fwin_p1_even.u_macro/wd_in[40]

(Register names drop the synthesis suffix such as ``$_SDFFE_PP0P_``.)

The worst hold paths fall in two classes. Inputs from the window fill
buses into the fill units' hold registers are timed from a minimum input
delay of 0 ns, so their margin is the block's own clock insertion against
the input's wire and buffers; at the top the fill source's clock-to-output
adds to it. The others are scan-chain hops from one flop's output to the
next flop's scan input, through a wire or one hold buffer, which the
functional mode times for hold as well. The worst internal hold path that
the views report gives is +13.8 ps at FF (the integration notes).

Routing
-------

From the stage logs (tools/logs/route_release.txt, the same lines as this
run's): the global route's first pass overflowed 11,101 tracks on 6,059
gcell edges, its rip-up rounds ended with overflow 0 on every layer
(M2 to M7 at 10 to 34% usage), and the detailed router's violations fell
from 4,344 to 0. The tree step inserted 7,762 hold buffers. Sign-off's
``routing`` check measured 429,320 um of wire.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, worst of both modes
     - +47.4 ps
   * - hold slack at FF, worst of both modes
     - +13.3 ps
   * - clock skew, port registers from their mean
     - 42.8 ps, 21.5 ps
   * - power at the workload (sign-off)
     - 119.12 mW
   * - static drop
     - VDD 1.573% (11.0 mV at ``u_src``), VSS 1.201% (8.4 mV), limit 2.4%
   * - cells at synthesis, cell area, die
     - 51,857, 10,528 um2, 34,390 um2
   * - wire
     - 429,320 um, global route overflow 0, router violations 0
   * - mutants
     - 93.3% of the drawn set, 95% of the control set; survivors 4, 9, 94
   * - DRC
     - 0 violations in the draw; with seeds 1 to 4 on this layout, 189 of
       368 windows (run 10)

Survivors
---------

- Survivor 4, ``u_bpipe.u_read.pass_ce_b_odd`` stuck at 1, adds reads that
  no output uses; ``make check-enables`` fails on it (run 10).
- Survivor 9, the inverted load condition of ``u_mv_cost.lambda``, makes the
  register load ``info_lambda`` on every score clock but the one at
  ``info_valid``. By reading the RTL it changes nothing: ``info_lambda`` is
  loaded only at an MB start, the score clock runs in the cycle after it,
  and the next MB starts in the last three reads of pass 3, at least 35
  cycles after ``info_valid``, while the costs use lambda in 17 steps. No
  proof was run.
- Survivor 94, ``u_fpipe.u_read.pass_ce_a_even`` inverted at both of its
  reads, is proved to change no output of ``interp_read`` by ``make
  prove-survivor-94``, which fails on the inverted read alone.

``make prove-mb-count-wrap`` passed in CI on commit efd60c6 (a clean clone,
empty ``HOME``, ``.ci/run`` exit 0 in 529 s), and fails with a counter that
stops at 2^32 - 1.

After the release run, ``signoff run signoff/tavistock.toml -j 10 --record``
on the same checkout and build (1,553 s) ended ``SIGNOFF PASS tavistock:
28 passed`` and wrote its 25 figures to ``runs/signoff.csv``: the file came
out byte for byte the same as the one committed from the run on commit
25fd781, so it stands unchanged.
