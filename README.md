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
macroblock every 114 cycles. Release 1.1 also returns each descriptor's
channel with its result, made as an ECO on the routed layout of 1.0.
Release 1.2 is the speed grade 1200: 1.1's function laid out anew for 1.2
GHz in 1.0's die, with 1.0's pins, so that either grade fits the same chip
floorplan (its picture is runs/layout_1200.png).

![Floorplan of the final block](runs/layout.png)

The picture (226.6 x 151.7 um, written by `scripts/layout_picture.py` from
the final DEF) leaves out the supply grid and the wiring. It shows the
forward window macros along the north edge, the backward ones along the
south edge, the two anchor macros in the north-east corner and the source
buffer on the south edge, with each standard cell coloured by its top-level
unit and the pin groups on the west, north and east edges. It is the layout of 1.0. Release 1.1 keeps that
floorplan and adds 106 cells: 105 for the channel, most of them on the west
side near the descriptor pins and the sequencer, ranker and result queue
flops, and one hold buffer.

## Targets and results

### Release 1.0

Every figure comes from `make release` on a clean checkout of commit
efd60c6 (runs/11_release.rst), except where the row names another source.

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

### Release 1.1 (channel ECO)

Every figure comes from `make release` on a clean checkout of commit
426a8db (runs/17_release.rst, runs/signoff_report.txt, runs/own_checks.txt),
which rebuilt 1.0 and then the ECO on its routed database, except where the
row names another source. The ECO is judged by `signoff/tavistock_eco1.toml`.

| target | limit | measured on the ECO layout | by |
| --- | --- | --- | --- |
| channel | descriptor [127:122] returned in result beat 3 [51:46] | every result's channel checked in all twelve bench runs, on the RTL, the ECO netlist and the gates | bench, sign-off `gatesim` |
| ports and registers otherwise unchanged | cycles, latency, throughput, reset and BIST as 1.0 | 114 cycles per MB, latency 146 cycles, the 1.0 cycle checks unchanged | bench, sign-off `goals` |
| frozen | ports, pins, pin order, outline, placement and clock tree of 1.0 | kept; 18 added flops and 12 swept cells listed with their reason | sign-off `frozen` |
| ECO size | at most twice the synthesis estimate (71 cells, 101 nets) | 106 cells added (one of them the hold round's buffer), 0 moved, 187 nets rerouted (bounds 142, 142, 202) | sign-off `goals` |
| equivalence | the ECO netlist against the patched RTL's synthesis | proved, 13,183 registers | sign-off `equiv` |
| clock | 1.0 GHz at SS with 5% OCV; hold at FF with 1.0's margin | setup +47.4 ps (SS), hold +13.1 ps (FF, a port path, whose budget's reference register moved; 1.0: +13.3 ps); +14.6 ps inside the block against the +13.8 ps that 1.0 handed over (+13.6 ps before the ECO's hold round, runs/16_eco_hold_floor.rst) | sign-off `slack`, `make eco-views` |
| port budgets and skew at port registers | as 1.0 | met; clock skew 42.9 ps, port registers within 21.6 ps | sign-off `sdc`, `clocks` |
| static IR drop | 2.4% at the measured load | VDD 1.57% (11.0 mV) at 119.1 mW | sign-off `ir` |
| idle and quarter-load power | at most 15% and 40% of full load | 2.1% and 25.2%, from the patched bench's activity | `make eco-own-checks` |
| gated flops | at least 95% | 99.6% | `make eco-own-checks` |
| SLVT share | at most 28% | 0.0% | `make eco-own-checks` |
| scan | chains within 5%, a shift through every chain | 16 chains of 822 to 829 flops, shifted | `make eco-own-checks` |
| memory BIST | passes on the final netlist | passes, and fails on a stuck bit | `make eco-own-checks` |
| SRAM enables | only when accessed | at most the model's accesses for every macro | `make eco-own-checks` |
| LVS, DRC | clean; every window with a new cell or rerouted net checked | LVS passes; DRC passes on every draw run, which cover 33 of the 34 windows that the ECO touched (the one window that the hold round changed by seed 16 on the new layout, the rest by draws of the layout before it, where those windows hold the same cells and wires); window (0,12) is never drawn by the sampled check (open), and the flow's deck finds there only the rules of its checked neighbours | sign-off `lvs`, `drc`, `scripts/eco_windows.py`, `make check-eco-undrawn-window` |

### Release 1.2 (speed grade 1200)

The speed grade is judged by `signoff/tavistock_1200.toml` against the
locked limits of that name, which keep every target and move only the clock:
`clk` at 833.3 ps, the crossings' bound at one core period and the macro power
for the drop scaled to the clock rate. Every figure comes from `make release`
on a clean checkout of commit 426a8db (DEF sha256 ad6c40791b463175,
runs/17_release.rst), and equals those of the release run of commit 148bff4
(runs/15_release_1_2.rst) and of the grade's whole sign-off on the main
tree (runs/14_speed_grade.rst).

| target | limit | measured on the speed grade's layout | by |
| --- | --- | --- | --- |
| clock | 1.2 GHz (833.3 ps) at SS, 0.63 V, 100 C, 5% OCV | setup +16.6 ps (SS), hold +14.4 ps (FF), both modes | sign-off `slack` |
| hold repair and internal hold handed over | flow margin 18 ps as 1.0 | repaired to 18 ps; +16.1 ps at FF inside the block (views report) | `make g1200-views` |
| uncertainty | 30 / 10 ps core, 300 / 10 ps register port | as constrained | sign-off `sdc` |
| port budgets | 450 / 400 ps in, 500 ps out, 5 ns register port | met; port registers within 11.5 ps of their mean (limit 41.7 ps) | sign-off `sdc`, `clocks` |
| throughput and latency | 128 and 160 cycles | 114 and 146 cycles (ratios 0.89, 0.91) | bench, sign-off `goals` |
| SLVT share | at most 28% of cells | 12.7% (8,510 of 66,819); pipes 10.3% and 9.7%, SAD tree 13.8%, clock tree 100% of its 2,132 buffers | `make check-slvt` |
| idle and quarter-load power | at most 15% and 40% of full load | 2.6% and 25.5%, from the bench's activity at 1.2 GHz | `make g1200-own-checks` |
| gated flops | at least 95% | 99.6% | `make g1200-own-checks` |
| static IR drop | 3% at 1.25 times full load (2.4% at the measured load) | VDD 1.89% (13.2 mV), VSS 1.75% (12.2 mV) at 143.6 mW | sign-off `power`, `ir` |
| outline, pins | 1.0's die, pins and pin order, 54% plus or minus 2 points at the floorplan | 226.638 x 151.740 um kept, every pin and the pin order kept; 54.4% at the floorplan (57.7% after layout) | sign-off `frozen`, `scripts/check_floorplan.tcl` |
| routing layers | signals on M1 to M7 | M2 to M7, 0 global route overflow, 0 router violations, 455,616 um of wire | sign-off `routing` |
| scan | chains within 5%, a shift through every chain | 16 chains of 823 or 824 flops, shifted | `make g1200-own-checks` |
| memory BIST, macro enables | as 1.0 | pass on the final netlist | `make g1200-own-checks` |
| LVS, DRC | clean | pass (DRC on the default draw and seeds 1 to 9, 239 of 368 windows) | sign-off `lvs`, `drc` |
| bench, gate-level runs, coverage, mutants | pass | open: the locked bench draws `clk` at 834 ps for 833.3 (see Status) | sign-off `bench`, `gatesim`, `coverage`, `mutants` |

## Status

Release 1.0 is the layout of commit efd60c6. `make release` on a clean
checkout of that commit gave `SIGNOFF PASS tavistock: 29 passed` with the
lock compared, all seven own checks passed, and the release bars passed
with ten planted faults (runs/11_release.rst). Later commits changed no
file that its layout reads, except `flow/scan_swap.tcl`, which now takes
back the exceptions that name the flops before the scan swap; the layout
rebuilds byte-identical (DEF sha256 695659a920cb7e5e).

Release 1.1 was first the layout of commit b98cff5 (DEF sha256
51c083c39f51bea4, runs/13_release_1_1.rst), whose ECO handed over +13.6 ps
of internal hold at FF against 1.0's +13.8 ps. The cause was traced on both
layouts: the ECO's wiring adds coupling to released clock nets, so one scan
hop's capture clock arrives 0.21 ps later. The ECO stage now has a third
round, `eco/floor.tcl`, which buffers every register input under 1.0's
figure; it buffered one, and 1.1 hands over +14.6 ps
(runs/16_eco_hold_floor.rst). Release 1.1 is now the layout of commit
426a8db (DEF sha256 fb4313b49db84890).

Release 1.2, the speed grade, is the layout of commit 148bff4, and
rebuilds byte-identical at 426a8db (DEF sha256 ad6c40791b463175). Its
whole sign-off gives `SIGNOFF OPEN tavistock_1200: 27 passed; open: bench,
coverage, mutants, gatesim`, with setup, hold, ports, drop, DRC, LVS,
frozen pins and outline and every other check passed, and its own checks
pass 7 of 7. It is not signed off. The five open rows stand in `tb/pending`
and come from one defect of the locked bench: it toggles `clk` every half
period at a 1 ps precision, so `+period_ns=0.8333` runs the clock at 834 ps
while the register run's race writes count edges at 833.3 ps, and after
38,590 cycles descriptor 74 "did not move at the edge -2 cycles from the
write". Coverage and mutants need that run to pass on the clean RTL, so
they could not run. The same RTL passes all twelve runs at 0.834 ns
(`make check-g1200-bench`), a period that the bench draws exactly, and
`scripts/open_items.py` holds the sign-off to exactly those five rows. The
grade's planted faults run in its whole sign-off, since the release bars
allow no open item.

`make release` on a clean checkout of commit 426a8db (empty build and
HOME, lock compared) ended with exit 0 after 110 minutes
(runs/17_release.rst): 1.0 gave `SIGNOFF PASS tavistock: 30 passed` with
the release bars and its ten faults, 1.1 gave `SIGNOFF PASS
tavistock_eco1: 31 passed` with the release bars and its nine faults, the
speed grade `SIGNOFF OPEN` on exactly its five rows with its ten faults,
the own checks passed 7 of 7 on each, and `make check-release-shas` found
all three DEFs as their releases name them (`releases.sha256`). The
release run of commit 148bff4 before the hold round gave the same verdicts
(runs/15_release_1_2.rst) and settled the planted faults of 1.1, which no
earlier run had finished.
`make signoff` on a second clean checkout of commit 426a8db ended with exit
0 after 87 minutes: `SIGNOFF PASS` for 1.0 (29 checks) and 1.1 (30), the
speed grade `SIGNOFF OPEN` on exactly its five rows with its ten faults
caught, own checks 7 of 7 on each, and the same DEFs and figures
(runs/17_release.rst).

Closed for both releases: every check of the whole sign-off and the release
bars with their planted faults, the own checks, the macro enables with each
difference from the model explained in the integration notes, the chains'
5% balance, `MB_COUNT`'s wrap by an unbounded proof, mutants 9, 94 and
99 by unbounded proofs (`make prove-survivor-9`, `prove-survivor-94`,
`prove-survivor-99`; 9 on both releases), and 1.1's internal hold at 1.0's
handed-over margin by the ECO's hold round. Every stage of the flow keeps
every committed exception, and the flow stops on a stage whose constraints
lose one (`scripts/stage_sdc_exceptions.py`).

What is estimated or left open:

- The SRAM macros have typical-only timing views and no layout, so their
  paths are timed with a 10% derate, their power is what Liberty states plus
  the specification's 5, 7 and 3 mW, and DRC and LVS treat them as black
  boxes. ASAP7 has no sign-off DRC deck; the flow's deck runs and its stock
  markers are counted, not judged.
- Power comes from zero-delay activity at the typical corner, so glitch
  power is left out.
- DRC is sampled. On 1.0 the draws cover 189 of the die's 368 windows
  (runs/10_closure_checks.rst). On 1.1 the default draw and seeds 14, 15,
  16, 24, 25 and 28, each run in full and passed, cover 220 windows, among
  them 33 of the 34 that the ECO touched (runs/14_speed_grade.rst). They ran
  on the layout before the hold round. The round changed one window,
  (3,7), which seed 16 checked again on the new layout and passed; the
  other windows hold the same cells, fill and wires as before
  (runs/16_eco_hold_floor.rst).
  Window (0,12) on the west edge (y 113.8 to 123.3 um), which holds part of
  the new port buffers, is open (tool: sign-off's drawn sample never reaches
  it, and it has no way to name a window): in 119 draws (the default and seeds 9 to
  92 and 151 to 184) the sampled check never drew it, nor 28 other windows
  of the die. The project's own stand-in, `make check-eco-undrawn-window`, runs the
  flow's deck on that window and its two checked neighbours and finds only
  the neighbours' rules (via enclosures on the supply straps); it fails on
  a planted M3 fault. On the speed grade the default draw and seeds 1 to 9
  passed and cover 239 of the 368 windows (runs/17_release.rst); of the
  129 never drawn, 75 lie mostly over the SRAM macros, which the deck sees
  as black boxes, and 28 on the die's edge.
- Sign-off's `rtl` check leaves 165 compare points of 1.0 and 163 of 1.1
  (compensation products, `u_direct.fwd_x` and `fwd_y`, a mode cost) to
  20,000 random cycles. `make equivalence-final` brings those register
  words out as ports and proves them with the equivalence tool: on 1.0 in
  97 s, and on 1.1 (`make eco-equivalence-final`, two threads) in 65 s, which
  covers all 163 points that the rtl check of 1.1 left (runs/14_speed_grade.rst),
  and in 51 s on 1.1's layout with the hold round (runs/16_eco_hold_floor.rst).
  The earlier run of that job on 1.1 gave no answer within 1,200 s; the
  cause was not found. A run of the rtl check that leaves other points
  would not be covered by that proof.
- Survivor 4 (a read enable of the backward pipe stuck at 1) only adds reads
  that no output uses; no port shows it, and `make check-enables` fails on
  it. Mutant 99 of the 1.1 draw is proved only at the ranker's packets and
  the result queue's outputs, so a scan shift-out could still see it.
- 1.1's worst hold at a port (+13.1 ps at FF, shift mode, `bwin_data[125]`)
  is 0.2 ps under 1.0's (+13.3 ps, func mode). The path's own arrivals
  moved by less than 0.1 ps; its budget counts from the register nearest
  the mean clock arrival, and the ECO's 0.06 ps shift of the mean made
  sign-off pick another register. The hold round leaves ports alone, and
  the integration notes give 1.1's port figure as it is.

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
| `make ci` | the test command: bench with coverage and mutants, the flow through global placement with its floorplan, scan, stage-constraint and feed-point checks, equivalence of the placed netlist with the RTL, the early sign-off, the proofs on mutant 94 and on `MB_COUNT`'s wrap, the 1.1 bench with the proof on its mutant 99, and the speed grade's flow through global placement with its floorplan check, equivalence, early sign-off and bench |
| `make bench` | the twelve testbench runs of 1.0 in Verilator |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the 1.0 flow stage by stage; a stage reruns when its inputs' content changes |
| `make views` | the hand-off views of 1.0 and their check, with the integration figures report |
| `make own-checks` | power shares, gated flops, SLVT share, four-state reset, scan chains with their balance and shift, BIST and macro enables on the final netlist |
| `make eco-src` | the 1.1 sources: `eco/*.patch` applied to a copy of the RTL, bench and model in `build/eco/src`, with the cases that the patched model writes |
| `make eco-gds`, `eco-views`, `eco-own-checks` | the 1.1 ECO on 1.0's routed database (patched synthesis, `eco/patch.py`, then three rounds: `eco/layout.tcl` places and routes the patch, `eco/repair.tcl` repairs hold on the paths it made, `eco/floor.tcl` buffers every register input that the ECO's wiring took under 1.0's handed-over hold; then the flow's final steps), its views and its own checks |
| `make check-eco-undrawn-window` | the flow's DRC deck on the one ECO window that the sampled check never draws, against its checked neighbours |
| `make check-eco-function` | the 1.1 bench on the patched RTL (`--only lock,design,bench` of the ECO configuration) |
| `make g1200-synth`, `g1200-place`, ..., `g1200-gds`, `g1200-views` | the speed grade's flow stage by stage and its views, in `build/g1200` |
| `make g1200-own-checks`, `check-g1200-bench` | the own checks on the speed grade's layout at its clock, and every bench run on its RTL at 0.834 ns |
| `make path-classes` | late paths by unit and register word on one database (`CLASSES_DB`, `CLASSES_SDC`, `CLASSES_SPEF`) |
| `make signoff` | from a clean checkout: the layouts of 1.0 and the 1.1 ECO beside that of the speed grade, then each level's whole sign-off, one at a time, with its own checks alongside; the grade's run must be open on exactly its `tb/pending` rows |
| `make release` | the layouts, then `signoff run --release` with the planted faults for 1.0 and 1.1, the speed grade's whole sign-off with its faults, and the own checks of all three, two sign-offs at a time; last, `make check-release-shas` |
| `make check-release-shas` | the DEFs of 1.0, the 1.1 ECO and the speed grade against the sha256 sums that their releases name (`releases.sha256`) |
| `make prove-survivor-9`, `prove-survivor-9-eco` | the unbounded two-part proof that mutant 9 changes no output of `mv_cost` in the block, on 1.0 and on 1.1 (`LAMBDA_FORM=no-load` must fail); 15 to 45 minutes on one core |
| `make prove-survivor-94` | the unbounded proof that mutant 94 changes no output of `interp_read` (`PROVE_FORM=use-only` must fail) |
| `make prove-survivor-99` | the unbounded proof that mutant 99 of the 1.1 draw changes no packet of `ranker` and no output of the result queue (`RANK_FORM=scored` must fail) |
| `make prove-mb-count-wrap` | the unbounded proof that `MB_COUNT` counts result packets modulo 2^32 (`COUNT_FORM=saturating` must fail) |
| `make equivalence-final`, `eco-equivalence-final`, `g1200-equivalence-final` | the final netlist against the RTL with the register words that sign-off leaves to random cycles brought out as ports, for 1.0, 1.1 and the speed grade |

## Hand-off views

`make views` writes these into `build/views/` from the routed database and
checks them against each other and the DEF, and `make eco-views` writes
those of 1.1 into `build/eco/views/`.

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

The 1.1 bench (`eco/bench.patch`) keeps these twelve runs and their cycle
checks, sends varied channels in every run (0 and 63 in every eight MBs, no
two neighbours alike, across resets, BIST and back-pressure) and checks
every result's channel exactly.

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
  memories, sequencing, resets, clock gating and floorplan, the 1.1
  channel and the speed grade 1200.
- [doc/interface.rst](doc/interface.rst): ports, stream and result formats,
  registers, resets, test mode and what happens where requests meet.
- [doc/units.rst](doc/units.rst): the signals between units.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  test or run that covers each.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, the
  hand-off views, power and drop.
- [doc/release.rst](doc/release.rst): the release notes of 1.0, 1.1 and 1.2.
- [runs/](runs/): the run table, run records and sign-off excerpts.
