run,date,commit or tree state,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
02_leaf_gates,2026-12-23,76e9c1a with the flow and constraints of run 02 (working tree),route,0.045,0.000,0.009,-,0,10674,"1,618 leaf gates, 52,305 cells at synthesis; port skew 121 ps and memory clock buffer slew 384 ps fail; global route overflow not kept"
03_scan_shift,2026-12-23,4b523b4 with port buffers and the shift mode (working tree),route,0.032,0.000,-0.011,-,0,11136,"electrical and clocks pass; shift hold -11 ps at FF on scan_in into the register port, fixed in run 04 by chain 15 on reg_clk; global route overflow not kept"
04_memory_clocks,2026-12-23,32f8f8a with the flow and constraints of runs 02 to 05 (working tree),route,0.028,0.000,0.010,0,0,10204,"memories left on the tree; slack, electrical, clocks, exceptions, sdc and constrained pass"
05_supply_grid,2026-12-23,as run 04,route,0.028,0.000,0.010,0,0,10204,"static drop 1.60% VDD and 1.37% VSS at 119 mW against 2.4%; grid study on the earlier layout"
