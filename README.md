# Tavistock-MD

Tavistock-MD is the VC-1 interlaced B-field direct and interpolated mode
evaluator of a multi-standard broadcast encoder. For each macroblock it
interpolates the forward and backward reference fields along the motion
search's vectors with intensity compensation and bicubic quarter-pixel
filters, forms the direct vectors from the co-located anchor macroblock,
scores nine candidate predictions against the source with a SAD tree plus a
lambda-weighted vector cost, and returns the best mode, its vectors and the
costs. It is one flat ASAP7 block at 1.0 GHz with 51,900 standard cells at
synthesis (62,700 after layout) and eleven SRAM macros, and handles one
macroblock every 114 cycles.

![Routed layout](runs/layout.png)

The picture shows the routed block (226.6 x 151.7 um): the forward window macros
along the north edge, the backward ones along the south edge, the two anchor
macros in the north-east corner and the source buffer on the south edge.

## Targets and results

Figures come from the whole sign-off run and the project's own checks on
commit 78e3e7e (runs/signoff_report.txt, runs/own_checks.txt), except where
the row names another source.

| target | limit | measured | by |
| --- | --- | --- | --- |
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +55 ps (SS), hold +7.9 ps (FF), both modes | sign-off `slack` |
| uncertainty | 30 / 10 ps core, 300 / 10 ps register port | as constrained | sign-off `sdc` |
| port budgets | 450 / 400 ps in, 500 ps out, 5 ns register port | met, port registers within 19 ps of their mean | sign-off `sdc`, `clocks` |
| throughput | 128 cycles per MB at 8 lanes | 114 cycles (ratio 0.89) | bench `workload`, sign-off `goals` |
| latency | 160 cycles | 146 cycles (ratio 0.91) | bench `latency`, sign-off `goals` |
| ranker compare and select | one cycle, no multicycle path | one cycle, no exception | RTL, sign-off `exceptions` |
| SLVT share | at most 28% of cells | 0.0% | `make check-slvt` |
| idle power | at most 15% of full load | 2.1% (0.61 of 28.4 mW) | `make check-power` |
| quarter-load power | at most 40% of full load | 25.2% (7.15 of 28.4 mW) | `make check-power` |
| gated flops | at least 95% | 99.6% | `make check-gated-flops` |
| static IR drop | 3% at 1.25 times full load (2.4% at the measured load) | 1.57% (11.0 mV) at 119 mW | sign-off `ir` |
| outline | 1.5:1, long edges north and south | 226.6 x 151.7 um die | sign-off `placement` |
| starting utilization | 54% | 54.0% at the floorplan | `scripts/check_floorplan.tcl` |
| routing layers | signals on M1 to M7 | M1 to M7, supply to M9 | sign-off `routing` |
| scan | full scan, chains within 5% | 16 chains of 822 or 823 flops | `make check-scan` |
| memory BIST | passes on the final netlist | passes, and fails on a stuck bit | `make check-mbist`, sign-off `gatesim` |
| cells | about 50,000 planned, 100,000 ceiling | 51,857 at synthesis | sign-off `size` |

## Status

The design is signed off: the whole `signoff run signoff/tavistock.toml` on
commit 78e3e7e ended `SIGNOFF PASS tavistock: 28 passed` (frozen, antenna,
rebuilt, levels and faults not applicable), and the project's own checks
passed on the same layout. `make signoff` on a clean checkout of commit
79d9275 rebuilt every stage from synthesis to GDS and the views, and its
whole sign-off run also ended `SIGNOFF PASS` (the run's figures within 2%
of runs/signoff.csv), followed by all six own checks, in 25 minutes on 8
threads. No item stands in
`signoff/pending`, and no ECO
was needed, since the routed database met every target.

What is estimated or left open:

- The SRAM macros have typical-only timing views and no layout, so their
  paths are timed with a 10% derate, their power is the specification's
  5, 7 and 3 mW, and DRC and LVS treat them as black boxes. ASAP7 has no
  sign-off DRC deck; the flow's deck runs and its stock markers are counted,
  not judged.
- Power shares come from zero-delay activity at the typical corner, so
  glitch power is left out.
- Hold margin is thin: +7.9 ps at the fast corner.
- Mutants that no test can reach survive, within the sign-off bars: extra
  reads of off-picture window words that edge replication discards, the
  lambda register loading one cycle off, the first reset synchronizer stage
  stuck at 1, and the register port's request fields without a reset.
- Not exercised by the bench: a `GEOMETRY` write while not idle, a register
  write in the same cycle as a descriptor, `MB_COUNT` wrapping, `reg_clk` at
  phases other than the bench's fixed one, and `test_mode` beyond the scan
  shift run. `signoff run --release` was not run.

## Building and testing

The project needs the machine's EDA tools: the team's synthesis, place and
route, simulation and equivalence tools (their versions and the step each one
runs are in [tools/README.rst](tools/README.rst)), Verilator, Yosys,
OpenROAD with the OpenROAD flow scripts and the ASAP7 platform in
`$FLOW_HOME`, KLayout, and the `signoff` command, which is the project's
sign-off. `build/` holds every result and can be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench with coverage and mutants, the flow through global placement with its floorplan and scan checks, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make bench` | the twelve testbench runs in Verilator |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow stage by stage; a stage reruns when its inputs' content changes |
| `make signoff` | everything from a clean checkout to GDS, the whole `signoff` run and the project's own checks |
| `make own-checks` | the project's own checks on the final layout: power shares, gated flops, SLVT share, four-state reset, scan shift and BIST on the netlist |

## Testbench runs

| run | what it shows |
| --- | --- |
| `+test=workload` | sustained full load over whole 120-MB rows; `cycles_per_mb`, `lanes` and the power window |
| `+test=quarter` | one MB every 512 cycles, fills running ahead; the quarter-load power window |
| `+test=idle` | no descriptors with the buffers full; the idle power window |
| `+test=latency` | isolated and back-to-back descriptors, first MB of a row, late anchor words; `latency_cycles` |
| `+test=stalls` | result back-pressure, half-rate fills and fill contention |
| `+test=edges` | widths 4 and 45, row and field starts, vectors at and beyond the reach in every polarity pairing, every sub-pixel phase |
| `+test=direct` | intra anchors, every polarity count, medians, BFRACTION values, out-of-reach direct vectors |
| `+test=regs` | register map, unmapped addresses, two parameter sets, lambda per set, `seq_error` |
| `+test=mbist` | BIST from idle, refused during traffic, a new field after it |
| `+test=mbist +stuck_macro=u_anchor_1` | BIST fails with exactly that macro's bit |
| `+test=mbist +stuck_macro=u_` | every macro stuck: all eleven fail bits |
| `+test=resets` | each reset alone in mid-traffic and both together at their minimum lengths, in each cycle of a register transfer, and an access right after each release |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic,
  memories, sequencing, resets, clock gating and floorplan.
- [doc/interface.rst](doc/interface.rst): ports, stream and result formats,
  registers, resets and what happens where requests meet.
- [doc/units.rst](doc/units.rst): the signals between units.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  test or run that covers each.
- [doc/integration.rst](doc/integration.rst): notes for chip integration and
  the hand-off views.
- [runs/](runs/): the run table, run records and sign-off excerpts.
