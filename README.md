# Tavistock-MD

Tavistock-MD is the VC-1 interlaced B-field direct and interpolated mode
evaluator of a broadcast encoder. For each macroblock it interpolates the
forward and backward reference fields with intensity compensation and
bicubic quarter-pixel filters, forms the direct vectors from the co-located
anchor, scores nine candidate predictions with a SAD tree plus a
lambda-weighted vector cost, and returns the best mode, its vectors and
costs. It is one flat ASAP7 block with about 51,000 standard cells at
synthesis and eleven SRAM macros, in a 226.638 x 151.740 um die, and takes
one macroblock every 114 cycles.

- **1.0**: the block at 1.0 GHz.
- **1.1**: an ECO on 1.0's routed layout that returns each descriptor's
  channel with its result.
- **1.2**, the speed grade 1200: 1.1's function laid out anew for 1.2 GHz
  in 1.0's die, with 1.0's pins and pin order, so either grade fits the
  same chip floorplan.
- **1.3**, the compact derivative: 1.1's function at 1.0 GHz laid out anew
  in a 202.932 x 135.270 um die (27,451 um2, 20.2% smaller), with 1.0's
  ports and each edge's pin order.

![Floorplan of release 1.0](runs/layout.png)

Release 1.0's cells coloured by unit, with the SRAM macros (forward windows
north, backward south, anchors north-east, source buffer south) and the pin
groups; supply grid and wiring left out (`scripts/layout_picture.py`). The
speed grade's picture is runs/layout_1200.png, the compact derivative's
runs/layout_compact.png.

## Targets and results

Releases 1.0 to 1.3 were built and judged by `make release` on a clean
checkout of commit 958c4df (runs/26_release.rst). Each level's figures come
from its own sign-off and own checks in that run, unless the row names
another source. All four carry the anchor store that reads the words in the
order sent, and every level's pins stand where release 1.0's first layout
put them.

| target (1.2's and 1.3's limits where they differ) | limit | 1.0 | 1.1 (ECO) | 1.2 (speed grade) | 1.3 (compact) |
| --- | --- | --- | --- | --- | --- |
| clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz (1.2: 833.3 ps) | setup +30.8 ps | +30.8 ps | +16.7 ps | +75.2 ps |
| hold at FF, both modes | at least 0 after 10 ps uncertainty (flow repairs to 18 ps) | +15.8 ps | +15.8 ps | +13.0 ps | +15.8 ps |
| internal hold handed over (views) | stated | +15.5 ps | +15.5 ps | +14.9 ps | +16.3 ps |
| port budgets, port register skew | 450 / 400 ps in, 500 ps out | met | met | met | met |
| throughput, latency | 128 and 160 cycles | 114, 146 | 114, 146 | 114, 146 | 114, 146 |
| SLVT share | at most 28% of cells | 0% | 0% | 12.5% | 0% |
| idle, quarter-load power | at most 15% and 40% of full load | 2.2%, 28.1% | 2.2%, 28.1% | 2.6%, 28.3% | 2.3%, 28.1% |
| gated flops | at least 95% | 99.6% | 99.6% | 99.6% | 99.6% |
| power; static drop VDD / VSS | 2.4% at the measured load | 119.0 mW; 1.57 / 1.36% | 119.0 mW; 1.57 / 1.36% | 143.7 mW; 1.94 / 1.77% | 119.7 mW; 1.74 / 1.85% |
| outline, starting utilization | 1.5:1, 54% (1.3: at most 27,500 um2, 68%) | 226.638 x 151.740 um, 54.1% | 1.0's, kept | 1.0's, kept; 54.4% | 202.932 x 135.270 um, 67.9% |
| routing | signals on M1 to M7, no overflow | M2 to M7, none short of tracks (1 edge over derated capacity) | 0 router violations | M2 to M7, none short (1 over derated) | M2 to M7, none short (2 over derated) |
| scan | chains within 5%, shifted | 16 x 824/825 | 16 x 824 to 831 | 16 x 825/826 | 16 x 825/826 |
| BIST, macro enables | pass on the final netlist | pass | pass | pass | pass |
| LVS; DRC (sampled) | clean | pass; pass | pass; pass | pass; pass | pass; pass |
| bench, gate-level runs, coverage, mutants | pass | pass | pass | pass | pass |
| placed cells, cell area | about 50,000 cells planned | 65,524, 10,461 um2 | 65,610, 10,474 um2 | 66,811, 10,557 um2 | 64,123, 10,421 um2 |
| hold buffers (`make area-classes`) | not a bar | 7,772, 616 um2 | 7,800, 618 um2 | 7,304, 569 um2 | 5,691, 471 um2 |
| DEF sha256 (`releases.sha256`) | | 9432ebc73846fdfa | be90b7a1523d06e3 | 10318fe8a31e7aa5 | 40966ea965a9ef39 |

## Status

Signed off at commit 958c4df: `make release` on a clean checkout of that
commit gave `SIGNOFF PASS` with the release bars and their planted faults
on all four levels (1.0: 30 checks, 10 faults; 1.1: 31 checks, 9 faults;
1.2: 31 checks, 10 faults; 1.3: 31 checks, 10 faults), the own checks
passed 7 of 7 on each, and all four DEFs matched `releases.sha256`. The run
took 147 minutes (runs/26_release.rst).

Open:
- **Read wires:** the longest read net of a window macro is 75.0 um on 1.3
  and 71.5 um on 1.0 and 1.1 (70.9 um on 1.2; `make read-wires`), over the
  60 um that the floorplans planned; every read path meets timing at SS.
- **Estimates:** the SRAMs have typical-only timing views (10% derate) and
  are black boxes to DRC and LVS; power comes from zero-delay activity; DRC
  is sampled. On 1.1 nine draws cover 226 of 368 windows and 38 of the 41
  that the ECO touched; (1,4), (1,11) and (1,12) are unchecked. On 1.3
  eight draws cover 191 of 294 windows (64.97%). On 1.0 and 1.2 only
  sign-off's default draw has run on these layouts (74 of 368 windows).

`flow/pins.tcl` placed release 1.0's first pins and no flow runs it now;
the flow last ran it at commit 5c8a56c. doc/release.rst has each release's
narrative, the open items and the estimates in full; runs/ has the run
records, the run table (runs.csv) and sign-off excerpts.

## Building and testing

The project needs the machine's EDA tools: the team's synthesis, place and
route, simulation and equivalence tools ([tools/README.rst](tools/README.rst)
gives their versions and the step each runs), Verilator, Yosys, SymbiYosys,
OpenROAD with the OpenROAD flow scripts and the ASAP7 platform in
`$FLOW_HOME`, KLayout, and the `signoff` command, which is the project's
sign-off. `scripts/install_deps.sh` installs the rest. `build/` holds every
result and can be a link to a cache folder. The layout repeats exactly at a
fixed `NUM_CORES` (6 by default).

| command | what it does |
| --- | --- |
| `make ci` | the test command, in four lanes side by side: the flows of 1.0, the speed grade and the compact derivative through global placement, each with its floorplan and scan checks, equivalence and early sign-off; and the function checks (bench, coverage and mutants of 1.0, the proofs on mutant 94 and `MB_COUNT`'s wrap, the 1.1 bench with the proof on its mutant 99, the speed grade's bench) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views` | 1.0 stage by stage, and its hand-off views |
| `make eco-src`, `eco-gds`, `eco-views` | the 1.1 sources (`eco/*.patch` on a copy), the ECO on 1.0's routed database, its views |
| `make g1200-gds`, `g1200-views` | the speed grade's flow and views, in `build/g1200` |
| `make compact-gds`, `compact-views` | the compact derivative's flow and views, in `build/compact` |
| `make own-checks`, `eco-own-checks`, `g1200-own-checks`, `compact-own-checks` | power shares, gated flops, SLVT share, four-state reset, scan chains, BIST and macro enables on each final netlist |
| `make signoff` | from a clean checkout: all four layouts, each level's whole sign-off and its own checks |
| `make release` | the layouts, `signoff run --release` with the planted faults on all four levels in two lanes, the own checks, and `make check-release-shas` |

doc/release.rst lists the other targets (proofs, equivalence of the final
netlists, path classes, DRC window checks).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, the 1.1 channel and the speed grade.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, resets and test mode.
- [doc/integration.rst](doc/integration.rst): hand-off views, timing model figures, clock latencies, power and drop, by release.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [doc/release.rst](doc/release.rst): release notes, open items, estimates, testbench runs and make targets.
- [doc/units.rst](doc/units.rst): the signals between units.
- [runs/](runs/): run records, the run table and sign-off excerpts.
