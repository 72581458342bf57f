# Tavistock-MD

Tavistock-MD is the VC-1 interlaced B-field direct and interpolated mode
evaluator of a multi-standard broadcast encoder. For each macroblock it
interpolates the forward and backward reference fields along the motion
search's vectors with intensity compensation and bicubic quarter-pixel
filters, forms the direct vectors from the co-located anchor macroblock,
scores nine candidate predictions against the source with a SAD tree plus a
lambda-weighted vector cost, and returns the best mode, its vectors and the
costs. It is one flat ASAP7 block at 1.0 GHz with 51,857 standard cells at
synthesis (66,206 after layout) and eleven SRAM macros, and handles one
macroblock every 114 cycles.

![Floorplan of the final block](runs/layout.png)

The picture (226.6 x 151.7 um, written by `scripts/layout_picture.py` from
the final DEF) leaves out the supply grid and the wiring. It shows the
forward window macros along the north edge, the backward ones along the
south edge, the two anchor macros in the north-east corner and the source
buffer on the south edge, with each standard cell coloured by its top-level
unit and the pin groups on the west, north and east edges.

## Targets and results

Every figure comes from `make release` on a clean checkout of commit
efd60c6 (runs/11_release.rst, runs/signoff_report.txt,
runs/own_checks.txt), except where the row names another source.

| target | limit | measured | by |
| --- | --- | --- | --- |
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +47.4 ps (SS), hold +13.3 ps (FF), both modes | sign-off `slack` |
| internal hold handed over | none stated | +13.8 ps at FF on internal paths (views report) | `make views` |
| uncertainty | 30 / 10 ps core, 300 / 10 ps register port | as constrained | sign-off `sdc` |
| port budgets | 450 / 400 ps in, 500 ps out, 5 ns register port | met, port registers within 22 ps of their mean | sign-off `sdc`, `clocks` |
| throughput | 128 cycles per MB at 8 lanes | 114 cycles (ratio 0.89) | bench `workload`, sign-off `goals` |
| latency | 160 cycles | 146 cycles (ratio 0.91) | bench `latency`, sign-off `goals` |
| ranker compare and select | one cycle, no multicycle path | one cycle, no exception | RTL, sign-off `exceptions` |
| SLVT share | at most 28% of cells | 0.0% | `make check-slvt` |
| idle power | at most 15% of full load | 2.1% (0.61 of 28.4 mW) | `make check-power` |
| quarter-load power | at most 40% of full load | 25.2% (7.16 of 28.4 mW) | `make check-power` |
| SRAM enables | only when accessed | none in the idle window; at full load at most the model's accesses for every macro | `make check-enables` |
| gated flops | at least 95% | 99.6% | `make check-gated-flops` |
| static IR drop | 3% at 1.25 times full load (2.4% at the measured load) | VDD 1.57% (11.0 mV), VSS 1.20% (8.4 mV) at 119.1 mW | sign-off `ir` |
| outline | 1.5:1, long edges north and south; goal at most 34,400 um2 | 226.638 x 151.740 um, 34,390 um2 | sign-off `placement`, `goals` |
| starting utilization | 54% | 54.0% at the floorplan (57.6% after layout) | `scripts/check_floorplan.tcl` |
| routing layers | signals on M1 to M7 | M2 to M7, supply to M9; global route overflow 0, router violations 0 | sign-off `routing` |
| scan | full scan, chains within 5% | 16 chains of 822 or 823 flops, placed and final | `scripts/check_floorplan.tcl`, `make check-scan` |
| memory BIST | passes on the final netlist | passes, and fails on a stuck bit | `make check-mbist`, sign-off `gatesim` |
| cells | about 50,000 planned, 100,000 ceiling | 51,857 at synthesis | sign-off `size` |

## Status

The design is signed off and released as 1.0 (tag `v1.0`). `make release` on a clean
checkout of commit efd60c6 rebuilt every stage from synthesis to GDS and
the views, and ended with exit 0: the whole sign-off `SIGNOFF PASS
tavistock: 29 passed` (the lock compared), all seven own checks passed, and
`signoff run --release` gave `SIGNOFF PASS tavistock: 30 passed`, with all
ten planted faults caught (runs/11_release.rst). No item stands in
`signoff/pending`, and no ECO was needed, since the routed database met
every target.

Closed at commit efd60c6: every check of the whole sign-off, the release bars
with ten planted faults (at least one for each of the project's own
checks), the seven own checks, the reset release edges, late parameter
writes, `GEOMETRY` writes in flight, same-cycle writes, every `reg_clk`
phase and `test_mode` outside scan shift in the bench, the macro enables,
the chains' 5% balance on the final netlist, and `MB_COUNT`'s wrap at 2^32
by an unbounded proof.

What is estimated or left open:

- The SRAM macros have typical-only timing views and no layout, so their
  paths are timed with a 10% derate, their power is what Liberty states plus
  the specification's 5, 7 and 3 mW, and DRC and LVS treat them as black
  boxes. ASAP7 has no sign-off DRC deck; the flow's deck runs and its stock
  markers are counted, not judged.
- Power comes from zero-delay activity at the typical corner, so glitch
  power is left out.
- DRC is sampled: the whole run's draw and seeds 1 to 4 on the release
  layout cover 189 of the die's 368 windows (runs/10_closure_checks.rst).
  The rest, mostly over the macros, were not checked.
- Three mutants survive within the sign-off bars. Survivor 4 (a read enable
  of the backward pipe stuck at 1) only adds reads that no output uses; no
  port shows it, and `make check-enables` fails on it. Survivor 94 (the
  register `pass_ce_a_even` of the forward pipe's read sequence inverted at
  both of its reads) is equivalent: the register then toggles while it
  holds, and its inverted value is read only at odd reads, where the two
  inversions cancel. `make prove-survivor-94` proves, without a bound, that
  every output of `interp_read` stays the same, so the macro enables do too;
  the proof fails on the inverted read alone. Survivor 9 (the load
  condition of `mv_cost`'s lambda register inverted, so that it loads on
  every score clock but the one at `info_valid`) changes nothing: its
  source is the sequencer's copy taken at the MB start and held until the
  next one, the score clock runs in the cycle after the start, so the
  register already holds that value at `info_valid`, and the next MB starts
  well after the 17 cost steps. This comes from reading the RTL; no proof
  was run for it.

## Building and testing

The project needs the machine's EDA tools: the team's synthesis, place and
route, simulation and equivalence tools (their versions and the step each one
runs are in [tools/README.rst](tools/README.rst)), Verilator, Yosys, SymbiYosys,
OpenROAD with the OpenROAD flow scripts and the ASAP7 platform in
`$FLOW_HOME`, KLayout, and the `signoff` command, which is the project's
sign-off. `build/` holds every result and can be a link to a cache folder.
The layout is repeatable at a fixed `NUM_CORES` (6 by default).

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench with coverage and mutants, the flow through global placement with its floorplan, scan and feed-point checks, equivalence of the placed netlist with the RTL, the early sign-off, the proof on mutant 94 and the proof of `MB_COUNT`'s wrap |
| `make prove-survivor-94` | the unbounded proof that the sign-off's mutant 94 changes no output of `interp_read` (`PROVE_FORM=use-only` gives a mutant that it must reject) |
| `make prove-mb-count-wrap` | the unbounded proof that `MB_COUNT` counts result packets modulo 2^32, from any count (`COUNT_FORM=saturating` gives a counter that it must reject) |
| `make bench` | the twelve testbench runs in Verilator |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow stage by stage; a stage reruns when its inputs' content changes |
| `make views` | the hand-off views and their check, with the integration figures report |
| `make signoff` | everything from a clean checkout to GDS and the views, the whole `signoff` run and the project's own checks |
| `make release` | `make signoff`, then `signoff run --release` with the planted faults |
| `make own-checks` | power shares, gated flops, SLVT share, four-state reset, scan chains with their balance and shift, BIST and macro enables on the final netlist |

## Hand-off views

`make views` writes these into `build/views/` from the routed database and
checks them against each other and the DEF.

| view | file |
| --- | --- |
| layout | `tavistock.gds` |
| abstract | `tavistock.lef` |
| timing models, one corner a session | `tavistock_SS.lib`, `tavistock_TT.lib`, `tavistock_FF.lib` |
| netlist | `tavistock.v` |
| parasitics | `tavistock.spef` |
| constraints | `tavistock_func.sdc`, `tavistock_shift.sdc` |
| bump feed points | `power_sources.toml` |
| integration figures | `reports/figures.txt` |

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
| `+test=regs` | register map, unmapped addresses, two parameter sets, lambda per set, a lambda rewritten after its MB started, `GEOMETRY` written in flight, writes meeting descriptors, `seq_error`, `reg_clk` at 10.03 ns |
| `+test=mbist` | BIST from idle, refused during traffic, a new field after it |
| `+test=mbist +stuck_macro=u_anchor_1` | BIST fails with exactly that macro's bit |
| `+test=mbist +stuck_macro=u_` | every macro stuck: all eleven fail bits |
| `+test=resets` | each reset alone in mid-traffic and both together at their minimum lengths, in each cycle of a register transfer, the exact release edges, `test_mode` at 1, `reg_clk` at 10.03 ns |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic,
  memories, sequencing, resets, clock gating and floorplan.
- [doc/interface.rst](doc/interface.rst): ports, stream and result formats,
  registers, resets, test mode and what happens where requests meet.
- [doc/units.rst](doc/units.rst): the signals between units.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  test or run that covers each.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, the
  hand-off views, power and drop.
- [doc/release.rst](doc/release.rst): the release note.
- [runs/](runs/): the run table, run records and sign-off excerpts.
