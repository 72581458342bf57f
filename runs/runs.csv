run,date,commit or tree state,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
02_first_signoff,2026-12-22,543cc85 with the first flow,signoff,-0.882,-1.731,-0.369,-,0,11411,"whole sign-off: 16 checks pass; crossings, electrical, slack, clocks, ir, gatesim, exceptions, sdc, structure fail"
03_leaf_gates,2026-12-23,76e9c1a with the flow and constraints of run 03 (working tree),route,0.045,0.000,0.009,-,0,10674,"1,618 leaf gates, 52,305 cells at synthesis; port skew 121 ps and memory clock buffer slew 384 ps fail; global route overflow not kept"
04_scan_shift,2026-12-23,4b523b4 with port buffers and the shift mode (working tree),route,0.032,0.000,-0.011,-,0,11136,"electrical and clocks pass; shift hold -11 ps at FF on scan_in into the register port, fixed in run 05 by chain 15 on reg_clk; global route overflow not kept"
05_memory_clocks,2026-12-23,32f8f8a with the flow and constraints of runs 03 to 06 (working tree),route,0.028,0.000,0.010,0,0,10204,"memories left on the tree; slack, electrical, clocks, exceptions, sdc and constrained pass"
06_supply_grid,2026-12-23,as run 05,route,0.028,0.000,0.010,0,0,10204,"static drop 1.60% VDD and 1.37% VSS at 119 mW against 2.4%; grid study on the earlier layout"
07_final_signoff,2026-12-23,c47b8e7,signoff,0.055,0.000,0.008,0,0,10268,"die 226.6 x 151.7 um at 54.0%; whole sign-off: 27 checks pass, crossings fails on one entry, fixed in the configuration"
08_signoff_pass,2026-12-23,78e3e7e,signoff,0.055,0.000,0.008,0,0,10268,"SIGNOFF PASS, 28 checks; own checks pass"
09_hold_margin,2026-12-23,c3ca484 (worktree) and 25fd781,signoff,0.047,0.000,0.013,0,0,10528,"hold repaired to 18 ps in the flow: hold +13.3 ps at FF (was +7.9), 7,762 hold buffers; whole sign-off on 25fd781 passes 28 checks, figures recorded"
10_closure_checks,2026-12-23,1ce396f to 2d9d8cc,bench and own checks,-,-,-,-,0,-,"new bench cases pass; survivor 24 caught; check-enables fails on survivor 4; eight faults caught from a scratch configuration; DRC seeds 1 to 4 pass, 189 of 368 windows"
11_release,2026-12-23,efd60c6 (clean checkout),release,0.047,0.000,0.013,0,0,10528,"make release: whole sign-off SIGNOFF PASS 29 checks with the lock, own checks 7 of 7, --release SIGNOFF PASS 30 checks with 10 of 10 faults caught; same DEF as run 09"
12_eco_channel,2026-12-23,306ce14 to b98cff5,signoff,0.047,0.000,0.013,0,0,10541,"channel ECO on the 1.0 routed database: value-matched nets failed equivalence, so cones are copied whole; hold round timed on extracted wires; 105 cells added, 12 removed, 0 moved, 185 nets rerouted; ECO sign-off SIGNOFF PASS 29 checks, figures recorded"
13_release_1_1,2026-12-23,b98cff5 (clean checkout),release,0.047,0.000,0.013,0,0,10541,"make release: 1.0 rebuilt byte-identical and signed off again, ECO sign-off SIGNOFF PASS 30 checks with the lock, own checks 7 of 7 on both; DRC windows of the ECO: 30 of 34 checked (seeds 1 to 5); release bars of 1.0 stopped at the faults, of the ECO (at fead8be) passed up to the faults, which were stopped for time"
14_speed_grade,2026-12-24,c47b318 to 148bff4,signoff,0.017,0.000,0.014,0,0,10559,"speed grade 1200: 1.1 read at 833.3 ps missed by 123.7 ps; SLVT in synthesis and repair, port buffers kept, 1.0's pins and the result queue held by its pins; SIGNOFF OPEN on the five bench rows of the locked bench's 834 ps clock; own checks 7 of 7"
15_release_1_2,2026-12-24,148bff4 (clean checkout),release,0.017,0.000,0.014,0,0,10559,"make release: 1.0 SIGNOFF PASS 30 and 1.1 SIGNOFF PASS 31 with the release bars and their faults (10 and 9 caught); speed grade SIGNOFF OPEN on exactly its five bench rows, faults 10 of 10; own checks 7 of 7 on all three; DEFs byte-identical; 9,084 s"
16_eco_hold_floor,2026-12-24,e359892 (main tree),signoff,0.047,0.000,0.013,0,0,10541,"1.1 ECO: third round buffers the one register input under 1.0's handed-over 13.75 ps; internal hold handed over 13.6 to 14.6 ps; SIGNOFF PASS 30; DRC seed 16 checks the one changed window (3,7); DEF fb4313b49db84890"
17_release,2026-12-24,426a8db (clean checkout),release,0.017,0.000,0.014,0,0,10559,"make release: 1.0 SIGNOFF PASS 30 and 1.1 (with the ECO's hold round) SIGNOFF PASS 31 with the release bars and their faults (10 and 9 caught); speed grade SIGNOFF OPEN on exactly its five bench rows, faults 10 of 10; own checks 7 of 7 on all three; check-release-shas passed on all three DEFs; 6,599 s; slack and area columns are the speed grade's"
18_make_signoff,2026-12-24,426a8db (clean checkout),signoff,0.017,0.000,0.014,0,0,10559,"make signoff: 1.0 SIGNOFF PASS 29, 1.1 SIGNOFF PASS 30, speed grade SIGNOFF OPEN on exactly its five bench rows with faults 10 of 10; own checks 7 of 7 on all three; DEFs as releases.sha256; 5,248 s; slack and area columns are the speed grade's"
19_bench_clock,2026-12-24,04853d9 (main tree),signoff,0.017,0.000,0.014,0,0,10559,"speed grade with the bench drawing clk at 833.3 ps (1 fs precision) and reg_clk at 10.0246 ns in its register run: signoff --release SIGNOFF PASS 31 with faults 10 of 10, coverage 99.85% lines, mutants 28 of 30 and 18 of 20; requests sampled at 100 of 100 clk phases; final equivalence covers the 162 random points in 99 s; 143.7 mW"
20_release,2026-12-24,04853d9 (clean checkout),release,0.017,0.000,0.014,0,0,10559,"make release: SIGNOFF PASS with the release bars and faults for 1.0 (30 checks, 10 faults), 1.1 (31, 9) and the speed grade (31, 10); own checks 7 of 7 on all three; check-release-shas passed on all three DEFs; 9,892 s; slack and area columns are the speed grade's"
21_compact_layout,2026-12-24,3e5dd92 (main tree; trials A and B on the same flow with 1.0's chain order or the delay cells),route,0.045,0.000,0.014,0 short (3 over derated),0,10316,"compact derivative in 202.932 x 135.27 um (67.9% at the floorplan): 1.0's chain order gave 8,400 hold buffers, the delay cells 6,151 but -29.2 ps setup and a port without its buffer, chains walked by clock gate 5,344 (1.1: 8,626); sign-off on the chosen layout passes power, ir (1.63/1.64%), slack, clocks, electrical, routing, placement, macros, grid, frozen; 3 gcell edges over derated capacity, none short of tracks"
22_compact_signoff,2026-12-24,3e5dd92 layout (main tree; record at 3c5b2c8),release bars,0.045,0.000,0.014,0 short (3 over derated),0,10316,"compact derivative: whole sign-off 30 passed but record (no row yet); --record run SIGNOFF PASS 30; --release SIGNOFF PASS 31 with faults 10 of 10 in 48 min; own checks 7 of 7; final equivalence in 69 s; DRC draws cover 205 of 294 windows; CI on a clean clone passed in 383 s"
23_release,2026-12-25,11ab4e5 (clean checkout),release,0.045,0.000,0.014,0 short (3 over derated),0,10316,"make release with four levels: SIGNOFF PASS with the release bars and faults for 1.0 (30 checks, 10 faults), 1.1 (31, 9), the speed grade (31, 10) and the compact derivative (31, 10); own checks 7 of 7 on all four; check-release-shas passed on all four DEFs; 8,207 s (layouts 6 min, two release lanes of 72 and 57-58 min); beside it 1.1's DRC seed 777 on the main tree still missed window (0,12); slack and area columns are the compact derivative's"
24_drc_windows,2026-12-25,2ae986a layouts (main tree; compact seed 90 also on the clean checkout of 11ab4e5),drc,0.045,0.000,0.014,0 short (3 over derated),0,10316,"sampled DRC draws read from their window files: compact seeds 90, 99 and 101 drew window (0,12) and passed (217 of 294 windows, 73.8%, every pin window); 1.1 seed 1125 drew its window (0,12) after 320 misses and passed, and with the default and seeds 14, 15, 16, 24, 25, 28 and 777 rerun or run on the current layout (all passed) every window that the ECO touched is checked; the eco_windows pending row is gone; slack and area columns are the compact derivative's"
25_anchor_repair,2026-12-25,9f16e99 layouts (main tree; records at 958c4df),sign-off,0.031,0.000,0.016,0 short (1 over derated),0,10461,"anchor words addressed by their order in the pair and the quarter run at 456 cycles: the direct run fails on the old RTL from packet 75 and passes on the new; the tree stage's port check stopped 1.0 and the derivative twice (port buffers taken out, then scan_en rebuffered through an inverter) until port buffers and nets were kept on every level; the grade's frozen failed on 628 moved pins until every level placed the released pins; then whole sign-off PASS on 1.0 (28), 1.1 (29), the derivative (30) and the grade (frozen rerun), own checks 7 of 7 each; slack and area columns are 1.0's"
26_release,2026-12-25,958c4df (clean checkout),release,0.031,0.000,0.016,0 short (1 over derated),0,10461,"make release with the anchor repair on four levels: SIGNOFF PASS with the release bars and faults for 1.0 (30 checks, 10 faults), 1.1 (31, 9), the speed grade (31, 10) and the compact derivative (31, 10); own checks 7 of 7 on all four (quarter-load shares 28.06 to 28.26% at 456 cycles); check-release-shas passed on all four DEFs; 8,798 s; beside it 1.1's DRC seeds 14 to 1125 passed (226 of 368 windows, 38 of 41 ECO windows); slack and area columns are 1.0's"
