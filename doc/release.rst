Tavistock-MD release 1.0
========================

Release 1.0 is the routed and signed-off block of commit efd60c6. ``make
release`` on a clean checkout of that commit rebuilt every result from
synthesis to GDS and the hand-off views, ran the whole sign-off, the
project's own checks and the release bars. Only documents changed between
that commit and the one tagged ``v1.0``.

Verdict
-------

``make release`` on a clean checkout of commit efd60c6 ended with exit 0:

- whole sign-off: ``SIGNOFF PASS tavistock: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``, with the specification's
  limits compared;
- the project's own checks: 7 passed, 0 failed;
- release bars: ``SIGNOFF PASS tavistock: 30 passed; not applicable:
  frozen, antenna, rebuilt, levels``, with 10 of 10 planted faults caught.

The Release run among the run records gives the lines, the paths and the
faults.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock
     - 1.0 GHz, setup +47.4 ps at SS, hold +13.3 ps at FF, both modes
   * - internal hold handed over
     - +13.8 ps at FF
   * - throughput and latency
     - 114 cycles per MB (limit 128), 146 cycles (limit 160)
   * - cells
     - 51,857 at synthesis, 66,206 after layout, eleven SRAM macros
   * - outline
     - 226.638 x 151.740 um (34,390 um2), 54.0% starting utilization
   * - power
     - 119.1 mW at sign-off (standard cells 28.1 mW); idle 2.1% and quarter
       load 25.2% of full-load standard-cell power
   * - static drop
     - VDD 1.57% (11.0 mV), VSS 1.20% (8.4 mV), against 2.4%
   * - gated flops, SLVT share
     - 99.6%, 0.0%
   * - scan
     - 16 chains of 822 or 823 flops

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty models at SS, TT
and FF (one corner a session), the netlist, the SPEF, the functional and
shift SDC, the bump feed points and the integration figures report into
``build/views/``. The integration notes give the figures an integrator
needs and how to use the views.

Open items
----------

- The memories have typical-only timing views with a 10% derate and no
  layout, so their paths, their power and their DRC and LVS are estimates.
- Power comes from zero-delay activity at the typical corner.
- DRC is sampled: 189 of the die's 368 windows were checked.
- Three mutants survive, none of which any port shows: survivor 4 fails
  the macro enable check, survivor 94 is proved to change no output of its
  unit (``make prove-survivor-94``), and survivor 9 was judged equivalent by
  reading the RTL, without a proof.
- ``MB_COUNT`` wrapping is not simulated, since it needs 2^32 packets; an
  unbounded proof on the register unit covers it
  (``make prove-mb-count-wrap``).
