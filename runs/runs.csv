run,date,commit or tree state,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
02_leaf_gates,2026-12-23,76e9c1a with the flow and constraints of run 02 (working tree),route,0.045,0.000,0.009,-,0,10674,"1,618 leaf gates, 52,305 cells at synthesis; port skew 121 ps and memory clock buffer slew 384 ps fail; global route overflow not kept"
03_scan_shift,2026-12-23,4b523b4 with port buffers and the shift mode (working tree),route,0.032,0.000,-0.011,-,0,11136,"electrical and clocks pass; shift hold -11 ps at FF on scan_in into the register port, fixed in run 04 by chain 15 on reg_clk; global route overflow not kept"
04_memory_clocks,2026-12-23,32f8f8a with the flow and constraints of runs 02 to 05 (working tree),route,0.028,0.000,0.010,0,0,10204,"memories left on the tree; slack, electrical, clocks, exceptions, sdc and constrained pass"
05_supply_grid,2026-12-23,as run 04,route,0.028,0.000,0.010,0,0,10204,"static drop 1.60% VDD and 1.37% VSS at 119 mW against 2.4%; grid study on the earlier layout"
06_first_signoff,2026-12-22,543cc85 with the first flow,signoff,-0.882,-1.731,-0.369,-,0,11411,"whole sign-off: 16 checks pass; crossings, electrical, slack, clocks, ir, gatesim, exceptions, sdc, structure fail"
07_final_signoff,2026-12-23,c47b8e7,signoff,0.055,0.000,0.008,0,0,10268,"die 226.6 x 151.7 um at 54.0%; whole sign-off: 27 checks pass, crossings fails on one entry, fixed in the configuration"
08_signoff_pass,2026-12-23,78e3e7e,signoff,0.055,0.000,0.008,0,0,10268,"SIGNOFF PASS, 28 checks; own checks pass"
