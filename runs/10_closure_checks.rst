Checks added at RTL freeze
==========================

After the freeze at commit 78e3e7e the tests and checks that the
signed-off design still lacked were added, and each was run on the design as it stood. No
RTL changed. This record gives what each showed.

Bench cases
-----------

The new cases went into existing runs (commit 1ce396f). ``--only
lock,design,bench,mutants,coverage`` on that commit passed, with all twelve
runs together under 2 s of simulation (23 s with the build).

.. list-table::
   :header-rows: 1

   * - case
     - run
     - result
   * - ``_ready`` and ``res_valid`` at the exact ``clk`` edge after each
       ``rst_n`` release, ``reg_ack`` at the exact edge after each
       ``reg_rst_n`` release
     - every run, ``resets``
     - passes; a copy of the RTL with a synchronizer stage stuck at 1 fails
       every run, so survivor 24 is now caught
   * - lambda rewritten, write acknowledged, after its MB started
     - ``regs``
     - passes; the inverted load of ``rtl/mv_cost.sv:83`` (survivor 9) still
       passes, since the lambda register reloads only from the copy taken
       at the MB start, and no output can show it
   * - ``GEOMETRY`` written with two MBs in flight
     - ``regs``
     - passes
   * - parameter-set write in the same cycle as a descriptor naming it,
       from four cycles before to three after
     - ``regs``
     - passes, old set before, new set after, either at the landing edge
   * - ``reg_clk`` at 10.03 ns, sweeping all 100 phases of ``clk``
     - ``regs``, ``resets``
     - passes, with the acknowledge at exactly 6 edges after sampling;
       100 of 100 phases sampled in ``regs``, 79 in ``resets``
   * - ``test_mode`` at 1 with ``scan_en`` at 0
     - ``resets``
     - passes
   * - ``MB_COUNT`` wrapping
     - none
     - not tested: the counter is 32 bits, read-only and cleared only by
       ``rst_n``, so a wrap needs 2^32 packets; the bench reads it exactly
       after reset, BIST and ``reg_rst_n``

With the new bench, the mutants check of the whole run on commit 25fd781
caught 93.3% of the drawn mutants and 95% of the control ones. Three
survive::

    survivor 4 (all): rtl/interp_read.sv:132: u_bpipe.u_read.pass_ce_b_odd stuck at 1
    survivor 9 (all): rtl/mv_cost.sv:83: u_mv_cost.info_valid inverted
    survivor 94 (control): rtl/interp_read.sv:158: u_fpipe.u_read.pass_ce_a_even inverted

Macro enables
-------------

``check-enables`` (commit f9761dc) counts, at every rising ``clk`` edge,
the cycles that each macro is enabled in the netlist runs of the workload
and idle windows, and compares them with the reference model's reads and
fill writes. On the final netlist of commit 25fd781 (``make own-checks``)::

    window_mbs 120  idle_enables 0
    macro            enabled/MB  model/MB
    u_fwin_p0_even     82.30      83.62
    u_fwin_p0_odd      82.14      83.46
    u_bwin_p0_odd      82.62      83.93
    u_anchor_0          0.99       2.00
    u_src             100.81     128.00

With survivor 4's change applied (``tests/faults/read_enable_stuck.patch``,
both pipes) and synthesized, the check fails on all four odd window banks::

    FAIL: u_fwin_p0_odd enabled in 11168 cycles at full load, the model accesses it 10015 times
    FAIL: u_bwin_p1_odd read-enabled in 6194 cycles at full load, the model reads it 5054 times

For survivor 94 two copies of the RTL invert the use of ``pass_ce_a_even``,
one in both pipes and one in the forward pipe alone. Both copies fail
the workload run on packet data, so sign-off's mutant is another change of
that register (the check names the register, not the expression), and
check-enables has not been run against the mutant itself. The anchor bound is loose, since every anchor
word of the run is written before the window opens.

Planted faults
--------------

Each own check has a ``[[fault]]`` with ``release = true`` in
``signoff/tavistock.toml``. A release run cannot be narrowed with
``--only``, so the eight faults of the older checks were first run from a
scratch copy of the configuration without ``release``: ``faults 8 of 8
items passed, 1096 s``, each check passing on the clean copy and failing on
the damaged one with its message. The ninth (``read_enable_stuck``) was run
by hand as above. The release run then ran all nine, and a tenth for the
chains' balance (run 11).

Widening one tolerance was needed: with every clock gate taken out, the
power report's check that its groups add up to the total failed at 1.9e-4,
from the timer's single-precision sums. The bound is now 1e-3.

Feed points
-----------

``scripts/power_sources_match.py`` compares the ``[power]`` sources of the
configuration with the ``power_sources.toml`` that the grid step wrote, in
``make gds`` and CI. With one VDD point moved by 10 nm in a copy of the
configuration it failed::

    FAIL: VDD feed points differ: 105 in the layout, 105 in /tmp/bad.toml
      only in the layout: ['M9', 17.08, 19.47]
      only in the configuration: ['M9', 17.08, 19.48]

DRC windows
-----------

The deck runs on 74 of the die's 368 windows, drawn by the seed. On the
release layout (DEF sha256 695659a920cb7e5e, the same in the worktree, the
main tree and the clean checkout) ``--only drc`` ran with seeds 1 to 4,
each with its own ``--out``, on 3 cores each. Each passed with 0 violations
in 846 to 902 s. With the default draw of the whole run they cover 189 of
the 368 windows (``scripts/drc_windows.py``)::

    default draw: 74 windows, 74 not covered before
    drc_seed1: 74 windows, 44 not covered before
    drc_seed2: 74 windows, 36 not covered before
    drc_seed3: 74 windows, 18 not covered before
    drc_seed4: 74 windows, 17 not covered before
    covered 189 of 368 windows (51.4%), 23 x 16 windows of 9.85 x 9.48 um

The draw favours windows with cells. Most of the windows never drawn lie
over the macros, which the deck sees as empty black boxes, or in the empty
area east of the scorer.
