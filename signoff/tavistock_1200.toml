# Speed grade 1200: release 1.1's function laid out anew for clk at 833.3 ps
include = "signoff/tavistock_1200.limits.toml"
design = "grade1200/design.json"
patience = 3

[files]
synth = "build/g1200/synth/tavistock.v"
def = "build/g1200/flow/final/tavistock.def"
gds = "build/g1200/flow/final/tavistock.gds"

# The grade drops into 1.0's place in a chip: it keeps 1.0's ports, pins,
# pin order and outline. Placement and clock tree are its own.
[frozen]
start = "build/flow/final/tavistock.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps 1.0's abstract, so that either grade fits the same chip floorplan"

[[mode]]
name = "func"
sdc = ["constraints/tavistock_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tavistock_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan ports in functional mode carry no traffic; they keep the core budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[allow]]
what = "unread_input"
names = ["reg_wdata[7]"]
reason = "no register field lies in bit 7 of a register word"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_level", "u_reg_port.req_level"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.held_n", "u_rst_sync.stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.released_n"]
modes = ["func"]
reason = "the core reset state enters the register clock through the port's own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata", "u_csr.ack_err"]
reason = "read data and error are held from before the acknowledge level rises until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_addr", "u_reg_port.req_wdata", "u_reg_port.req_we"]
reason = "request fields are held from before the request level rises until the acknowledge is seen"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The two lists below are generated: the grid step (flow/pdn_check.tcl) writes
# them to power_sources.toml beside the layout, and they are copied here by
# hand. `make gds` and CI stop (scripts/power_sources_match.py) when they
# differ from the list that the layout wrote.
sources.VDD = [["M9", 17.080, 19.470], ["M9", 17.080, 22.670], ["M9", 17.080, 25.870], ["M9", 17.080, 29.070], ["M9", 17.080, 32.270], ["M9", 11.080, 19.470], ["M9", 11.080, 22.670], ["M9", 11.080, 25.870], ["M9", 11.080, 29.070], ["M9", 11.080, 32.270], ["M9", 119.080, 19.470], ["M9", 119.080, 22.670], ["M9", 119.080, 25.870], ["M9", 119.080, 29.070], ["M9", 119.080, 32.270], ["M9", 113.080, 19.470], ["M9", 113.080, 22.670], ["M9", 113.080, 25.870], ["M9", 113.080, 29.070], ["M9", 113.080, 32.270], ["M9", 107.080, 19.470], ["M9", 107.080, 22.670], ["M9", 107.080, 25.870], ["M9", 107.080, 29.070], ["M9", 107.080, 32.270], ["M9", 221.080, 19.470], ["M9", 221.080, 22.670], ["M9", 221.080, 25.870], ["M9", 221.080, 29.070], ["M9", 221.080, 32.270], ["M9", 215.080, 19.470], ["M9", 215.080, 22.670], ["M9", 215.080, 25.870], ["M9", 215.080, 29.070], ["M9", 215.080, 32.270], ["M9", 209.080, 19.470], ["M9", 209.080, 22.670], ["M9", 209.080, 25.870], ["M9", 209.080, 29.070], ["M9", 209.080, 32.270], ["M9", 71.080, 69.470], ["M9", 71.080, 72.670], ["M9", 71.080, 75.870], ["M9", 71.080, 79.070], ["M9", 71.080, 82.270], ["M9", 65.080, 69.470], ["M9", 65.080, 72.670], ["M9", 65.080, 75.870], ["M9", 65.080, 79.070], ["M9", 65.080, 82.270], ["M9", 59.080, 69.470], ["M9", 59.080, 72.670], ["M9", 59.080, 75.870], ["M9", 59.080, 79.070], ["M9", 59.080, 82.270], ["M9", 167.080, 69.470], ["M9", 167.080, 72.670], ["M9", 167.080, 75.870], ["M9", 167.080, 79.070], ["M9", 167.080, 82.270], ["M9", 161.080, 69.470], ["M9", 161.080, 72.670], ["M9", 161.080, 75.870], ["M9", 161.080, 79.070], ["M9", 161.080, 82.270], ["M9", 17.080, 119.470], ["M9", 17.080, 122.670], ["M9", 17.080, 125.870], ["M9", 17.080, 129.070], ["M9", 17.080, 132.270], ["M9", 11.080, 119.470], ["M9", 11.080, 122.670], ["M9", 11.080, 125.870], ["M9", 11.080, 129.070], ["M9", 11.080, 132.270], ["M9", 119.080, 119.470], ["M9", 119.080, 122.670], ["M9", 119.080, 125.870], ["M9", 119.080, 129.070], ["M9", 119.080, 132.270], ["M9", 113.080, 119.470], ["M9", 113.080, 122.670], ["M9", 113.080, 125.870], ["M9", 113.080, 129.070], ["M9", 113.080, 132.270], ["M9", 107.080, 119.470], ["M9", 107.080, 122.670], ["M9", 107.080, 125.870], ["M9", 107.080, 129.070], ["M9", 107.080, 132.270], ["M9", 221.080, 119.470], ["M9", 221.080, 122.670], ["M9", 221.080, 125.870], ["M9", 221.080, 129.070], ["M9", 221.080, 132.270], ["M9", 215.080, 119.470], ["M9", 215.080, 122.670], ["M9", 215.080, 125.870], ["M9", 215.080, 129.070], ["M9", 215.080, 132.270], ["M9", 209.080, 119.470], ["M9", 209.080, 122.670], ["M9", 209.080, 125.870], ["M9", 209.080, 129.070], ["M9", 209.080, 132.270]]
sources.VSS = [["M9", 68.080, 19.470], ["M9", 68.080, 22.670], ["M9", 68.080, 25.870], ["M9", 68.080, 29.070], ["M9", 68.080, 32.270], ["M9", 62.080, 19.470], ["M9", 62.080, 22.670], ["M9", 62.080, 25.870], ["M9", 62.080, 29.070], ["M9", 62.080, 32.270], ["M9", 56.080, 19.470], ["M9", 56.080, 22.670], ["M9", 56.080, 25.870], ["M9", 56.080, 29.070], ["M9", 56.080, 32.270], ["M9", 170.080, 19.470], ["M9", 170.080, 22.670], ["M9", 170.080, 25.870], ["M9", 170.080, 29.070], ["M9", 170.080, 32.270], ["M9", 164.080, 19.470], ["M9", 164.080, 22.670], ["M9", 164.080, 25.870], ["M9", 164.080, 29.070], ["M9", 164.080, 32.270], ["M9", 158.080, 19.470], ["M9", 158.080, 22.670], ["M9", 158.080, 25.870], ["M9", 158.080, 29.070], ["M9", 158.080, 32.270], ["M9", 20.080, 69.470], ["M9", 20.080, 72.670], ["M9", 20.080, 75.870], ["M9", 20.080, 79.070], ["M9", 20.080, 82.270], ["M9", 14.080, 69.470], ["M9", 14.080, 72.670], ["M9", 14.080, 75.870], ["M9", 14.080, 79.070], ["M9", 14.080, 82.270], ["M9", 8.080, 69.470], ["M9", 8.080, 72.670], ["M9", 8.080, 75.870], ["M9", 8.080, 79.070], ["M9", 8.080, 82.270], ["M9", 116.080, 69.470], ["M9", 116.080, 72.670], ["M9", 116.080, 75.870], ["M9", 116.080, 79.070], ["M9", 116.080, 82.270], ["M9", 110.080, 69.470], ["M9", 110.080, 72.670], ["M9", 110.080, 75.870], ["M9", 110.080, 79.070], ["M9", 110.080, 82.270], ["M9", 218.080, 69.470], ["M9", 218.080, 72.670], ["M9", 218.080, 75.870], ["M9", 218.080, 79.070], ["M9", 218.080, 82.270], ["M9", 212.080, 69.470], ["M9", 212.080, 72.670], ["M9", 212.080, 75.870], ["M9", 212.080, 79.070], ["M9", 212.080, 82.270], ["M9", 206.080, 69.470], ["M9", 206.080, 72.670], ["M9", 206.080, 75.870], ["M9", 206.080, 79.070], ["M9", 206.080, 82.270], ["M9", 68.080, 119.470], ["M9", 68.080, 122.670], ["M9", 68.080, 125.870], ["M9", 68.080, 129.070], ["M9", 68.080, 132.270], ["M9", 62.080, 119.470], ["M9", 62.080, 122.670], ["M9", 62.080, 125.870], ["M9", 62.080, 129.070], ["M9", 62.080, 132.270], ["M9", 56.080, 119.470], ["M9", 56.080, 122.670], ["M9", 56.080, 125.870], ["M9", 56.080, 129.070], ["M9", 56.080, 132.270], ["M9", 170.080, 119.470], ["M9", 170.080, 122.670], ["M9", 170.080, 125.870], ["M9", 170.080, 129.070], ["M9", 170.080, 132.270], ["M9", 164.080, 119.470], ["M9", 164.080, 122.670], ["M9", 164.080, 125.870], ["M9", 164.080, 129.070], ["M9", 164.080, 132.270], ["M9", 158.080, 119.470], ["M9", 158.080, 122.670], ["M9", 158.080, 125.870], ["M9", 158.080, 129.070], ["M9", 158.080, 132.270]]

# Planted faults, one for each of the project's own checks, on the speed
# grade's layout, and one each for its floorplan and its views. The grade's
# bench rows in tb/pending keep it from the release bars, so its faults run
# in every whole run rather than at release only. Each build
# damages the grade's final files (or a file of the ECO's source tree, which
# the grade takes its RTL and bench from), and each command runs the check on
# them with the grade's layout, check folder, source tree, constraints and
# clock. The layout files that a check reads are listed in needs, since large
# built files are not copied otherwise.

[[fault]]
name = "clock_gates_open"
build = "python3 tests/faults/ungate_flops.py --all --netlist build/g1200/flow/results/asap7/tavistock/base/6_final.v"
command = "make check-power FINAL_DIR=build/g1200/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/g1200/checks CHECKS_SRC=build/eco/src CHECK_SDC=constraints/tavistock_1200_func.sdc CHECK_PERIOD_NS=0.8333"
says = "FAIL: idle share"
release = false
needs = ["build/g1200/flow/results/asap7/tavistock/base/6_final.v", "build/g1200/flow/results/asap7/tavistock/base/6_final.spef"]

[[fault]]
name = "sad_tree_ungated"
build = "python3 tests/faults/ungate_flops.py --unit u_sad --netlist build/g1200/flow/results/asap7/tavistock/base/6_final.v"
command = "make check-gated-flops FINAL_DIR=build/g1200/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/g1200/checks CHECKS_SRC=build/eco/src CHECK_SDC=constraints/tavistock_1200_func.sdc CHECK_PERIOD_NS=0.8333"
says = "below the specification's 95"
release = false
needs = ["build/g1200/flow/results/asap7/tavistock/base/6_final.v"]

[[fault]]
name = "slvt_repair"
build = "python3 tests/faults/swap_to_slvt.py --netlist build/g1200/flow/results/asap7/tavistock/base/6_final.v --def build/g1200/flow/results/asap7/tavistock/base/6_final.def"
command = "make check-slvt FINAL_DIR=build/g1200/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/g1200/checks CHECKS_SRC=build/eco/src CHECK_SDC=constraints/tavistock_1200_func.sdc CHECK_PERIOD_NS=0.8333"
says = "above the specification's 28"
release = false
needs = ["build/g1200/flow/results/asap7/tavistock/base/6_final.v", "build/g1200/flow/results/asap7/tavistock/base/6_final.def"]

# The x-check and BIST faults take the release's own patches, applied to the
# one file of the ECO's source tree that each of them changes. Neither check
# remakes that tree.
[[fault]]
name = "res_valid_no_reset"
build = "patch build/eco/src/rtl/res_out.sv tests/faults/res_valid_no_reset.patch"
command = "make check-xcheck CHECK_THREADS=1 FINAL_DIR=build/g1200/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/g1200/checks CHECKS_SRC=build/eco/src CHECK_SDC=constraints/tavistock_1200_func.sdc CHECK_PERIOD_NS=0.8333"
says = "res_valid is x after reset"
release = false
needs = ["build/g1200/flow/results/asap7/tavistock/base/6_final.v"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_scan_chains.py --netlist build/g1200/flow/results/asap7/tavistock/base/6_final.v --report build/g1200/flow/results/asap7/tavistock/base/scan_chains.txt"
command = "make check-scan CHECK_THREADS=1 FINAL_DIR=build/g1200/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/g1200/checks CHECKS_SRC=build/eco/src CHECK_SDC=constraints/tavistock_1200_func.sdc CHECK_PERIOD_NS=0.8333"
says = "the chains of the netlist are broken"
release = false
needs = ["build/g1200/flow/results/asap7/tavistock/base/6_final.v", "build/g1200/flow/results/asap7/tavistock/base/scan_chains.txt"]

[[fault]]
name = "unbalanced_scan_chains"
build = "python3 tests/faults/unbalance_scan_chains.py --netlist build/g1200/flow/results/asap7/tavistock/base/6_final.v --report build/g1200/flow/results/asap7/tavistock/base/scan_chains.txt"
command = "make check-scan CHECK_THREADS=1 FINAL_DIR=build/g1200/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/g1200/checks CHECKS_SRC=build/eco/src CHECK_SDC=constraints/tavistock_1200_func.sdc CHECK_PERIOD_NS=0.8333"
says = "differ by more than 5%"
release = false
needs = ["build/g1200/flow/results/asap7/tavistock/base/6_final.v", "build/g1200/flow/results/asap7/tavistock/base/scan_chains.txt"]

[[fault]]
name = "stuck_source_bit"
build = "patch build/eco/src/tb/models/fakeregfile_64x64.sv tests/faults/stuck_source_bit.patch"
command = "make check-mbist CHECK_THREADS=1 FINAL_DIR=build/g1200/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/g1200/checks CHECKS_SRC=build/eco/src CHECK_SDC=constraints/tavistock_1200_func.sdc CHECK_PERIOD_NS=0.8333"
says = "BIST_FAIL 00000400, expected 00000000"
release = false
needs = ["build/g1200/flow/results/asap7/tavistock/base/6_final.v"]

# The patch changes the base RTL (rtl/interp_read.sv). The grade's synthesis
# first remakes the ECO's source tree from the base sources and the ECO's
# patches, so the fault reaches build/eco/src/rtl, which the grade
# synthesizes. A patch of build/eco/src alone would be undone by that remake.
[[fault]]
name = "read_enable_stuck"
patch = "tests/faults/read_enable_stuck.patch"
build = "make g1200-synth"
command = "make check-enables ENABLES_NETLIST=build/g1200/synth/tavistock.v FINAL_DIR=build/g1200/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/g1200/checks CHECKS_SRC=build/eco/src CHECK_SDC=constraints/tavistock_1200_func.sdc CHECK_PERIOD_NS=0.8333"
says = "u_fwin_p0_odd read-enabled in"
release = false
needs = ["build/g1200/synth/tavistock.v"]

# The grade has a floorplan of its own, judged on its databases as they stand
[[fault]]
name = "turned_window_macro"
build = "bash tests/faults/turn_macro.sh build/g1200/flow/results/asap7/tavistock/base"
command = "make g1200-check-floorplan-db NUM_CORES=1"
says = "u_bwin_p0_even.u_macro is MX, not R180"
release = false
needs = ["build/g1200/flow/results/asap7/tavistock/base/2_floorplan.odb", "build/g1200/flow/results/asap7/tavistock/base/3_place.odb"]

[[fault]]
name = "abstract_without_res_valid"
build = "python3 tests/faults/drop_lef_pin.py --lef build/g1200/views/tavistock.lef"
command = "make check-views-only VIEWS_DIR=build/g1200/views VIEWS_RESULTS=build/g1200/flow/results/asap7/tavistock/base VIEWS_CHANNEL=1"
says = "netlist port res_valid has no LEF pin"
release = false
needs = ["build/g1200/views/tavistock.gds", "build/g1200/views/tavistock.spef", "build/g1200/views/tavistock.v", "build/g1200/views/tavistock_SS.lib", "build/g1200/views/tavistock_TT.lib", "build/g1200/views/tavistock_FF.lib", "build/g1200/flow/results/asap7/tavistock/base/6_final.def"]
