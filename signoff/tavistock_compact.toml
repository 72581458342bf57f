# Compact derivative (release 1.3): release 1.1's function at 1.0 GHz laid
# out anew in a die 20% smaller than 1.0's
include = "signoff/tavistock_compact.limits.toml"
design = "compact/design.json"
patience = 3

[files]
synth = "build/compact/synth/tavistock.v"
def = "build/compact/flow/final/tavistock.def"
gds = "build/compact/flow/final/tavistock.gds"

# The derivative keeps 1.0's ports and, on each edge, 1.0's pin order.
# Outline, pin places, placement and clock tree are its own.
[frozen]
start = "build/flow/final/tavistock.def"
keep = ["ports", "pin_order"]
reason = "a chip that moves to the compact part keeps its nets to the block on the same edges in the same order"

[[mode]]
name = "func"
sdc = ["constraints/tavistock_func.sdc"]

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
sources.VDD = [["M9", 29.080, 11.235], ["M9", 29.080, 14.435], ["M9", 29.080, 17.635], ["M9", 29.080, 20.835], ["M9", 29.080, 24.035], ["M9", 23.080, 11.235], ["M9", 23.080, 14.435], ["M9", 23.080, 17.635], ["M9", 23.080, 20.835], ["M9", 23.080, 24.035], ["M9", 131.080, 11.235], ["M9", 131.080, 14.435], ["M9", 131.080, 17.635], ["M9", 131.080, 20.835], ["M9", 131.080, 24.035], ["M9", 125.080, 11.235], ["M9", 125.080, 14.435], ["M9", 125.080, 17.635], ["M9", 125.080, 20.835], ["M9", 125.080, 24.035], ["M9", 119.080, 11.235], ["M9", 119.080, 14.435], ["M9", 119.080, 17.635], ["M9", 119.080, 20.835], ["M9", 119.080, 24.035], ["M9", 83.080, 61.235], ["M9", 83.080, 64.435], ["M9", 83.080, 67.635], ["M9", 83.080, 70.835], ["M9", 83.080, 74.035], ["M9", 77.080, 61.235], ["M9", 77.080, 64.435], ["M9", 77.080, 67.635], ["M9", 77.080, 70.835], ["M9", 77.080, 74.035], ["M9", 71.080, 61.235], ["M9", 71.080, 64.435], ["M9", 71.080, 67.635], ["M9", 71.080, 70.835], ["M9", 71.080, 74.035], ["M9", 179.080, 61.235], ["M9", 179.080, 64.435], ["M9", 179.080, 67.635], ["M9", 179.080, 70.835], ["M9", 179.080, 74.035], ["M9", 173.080, 61.235], ["M9", 173.080, 64.435], ["M9", 173.080, 67.635], ["M9", 173.080, 70.835], ["M9", 173.080, 74.035], ["M9", 29.080, 111.235], ["M9", 29.080, 114.435], ["M9", 29.080, 117.635], ["M9", 29.080, 120.835], ["M9", 29.080, 124.035], ["M9", 23.080, 111.235], ["M9", 23.080, 114.435], ["M9", 23.080, 117.635], ["M9", 23.080, 120.835], ["M9", 23.080, 124.035], ["M9", 131.080, 111.235], ["M9", 131.080, 114.435], ["M9", 131.080, 117.635], ["M9", 131.080, 120.835], ["M9", 131.080, 124.035], ["M9", 125.080, 111.235], ["M9", 125.080, 114.435], ["M9", 125.080, 117.635], ["M9", 125.080, 120.835], ["M9", 125.080, 124.035], ["M9", 119.080, 111.235], ["M9", 119.080, 114.435], ["M9", 119.080, 117.635], ["M9", 119.080, 120.835], ["M9", 119.080, 124.035]]
sources.VSS = [["M9", 80.080, 11.235], ["M9", 80.080, 14.435], ["M9", 80.080, 17.635], ["M9", 80.080, 20.835], ["M9", 80.080, 24.035], ["M9", 74.080, 11.235], ["M9", 74.080, 14.435], ["M9", 74.080, 17.635], ["M9", 74.080, 20.835], ["M9", 74.080, 24.035], ["M9", 182.080, 11.235], ["M9", 182.080, 14.435], ["M9", 182.080, 17.635], ["M9", 182.080, 20.835], ["M9", 182.080, 24.035], ["M9", 176.080, 11.235], ["M9", 176.080, 14.435], ["M9", 176.080, 17.635], ["M9", 176.080, 20.835], ["M9", 176.080, 24.035], ["M9", 170.080, 11.235], ["M9", 170.080, 14.435], ["M9", 170.080, 17.635], ["M9", 170.080, 20.835], ["M9", 170.080, 24.035], ["M9", 32.080, 61.235], ["M9", 32.080, 64.435], ["M9", 32.080, 67.635], ["M9", 32.080, 70.835], ["M9", 32.080, 74.035], ["M9", 26.080, 61.235], ["M9", 26.080, 64.435], ["M9", 26.080, 67.635], ["M9", 26.080, 70.835], ["M9", 26.080, 74.035], ["M9", 20.080, 61.235], ["M9", 20.080, 64.435], ["M9", 20.080, 67.635], ["M9", 20.080, 70.835], ["M9", 20.080, 74.035], ["M9", 134.080, 61.235], ["M9", 134.080, 64.435], ["M9", 134.080, 67.635], ["M9", 134.080, 70.835], ["M9", 134.080, 74.035], ["M9", 128.080, 61.235], ["M9", 128.080, 64.435], ["M9", 128.080, 67.635], ["M9", 128.080, 70.835], ["M9", 128.080, 74.035], ["M9", 122.080, 61.235], ["M9", 122.080, 64.435], ["M9", 122.080, 67.635], ["M9", 122.080, 70.835], ["M9", 122.080, 74.035], ["M9", 80.080, 111.235], ["M9", 80.080, 114.435], ["M9", 80.080, 117.635], ["M9", 80.080, 120.835], ["M9", 80.080, 124.035], ["M9", 74.080, 111.235], ["M9", 74.080, 114.435], ["M9", 74.080, 117.635], ["M9", 74.080, 120.835], ["M9", 74.080, 124.035], ["M9", 182.080, 111.235], ["M9", 182.080, 114.435], ["M9", 182.080, 117.635], ["M9", 182.080, 120.835], ["M9", 182.080, 124.035], ["M9", 176.080, 111.235], ["M9", 176.080, 114.435], ["M9", 176.080, 117.635], ["M9", 176.080, 120.835], ["M9", 176.080, 124.035], ["M9", 170.080, 111.235], ["M9", 170.080, 114.435], ["M9", 170.080, 117.635], ["M9", 170.080, 120.835], ["M9", 170.080, 124.035]]

# Planted faults, one for each of the project's own checks, on the
# derivative's layout, and one each for its floorplan and its views. While
# the derivative has open items its faults run in every whole run. Each build
# damages the derivative's final files (or a file of the ECO's source tree,
# which the derivative takes its RTL and bench from), and each command runs
# the check on them with the derivative's layout, check folder and source
# tree. The layout files that a check reads are listed in needs, since large
# built files are not copied otherwise.

[[fault]]
name = "clock_gates_open"
build = "python3 tests/faults/ungate_flops.py --all --netlist build/compact/flow/results/asap7/tavistock/base/6_final.v"
command = "make check-power FINAL_DIR=build/compact/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/compact/checks CHECKS_SRC=build/eco/src"
says = "FAIL: idle share"
release = false
needs = ["build/compact/flow/results/asap7/tavistock/base/6_final.v", "build/compact/flow/results/asap7/tavistock/base/6_final.spef"]

[[fault]]
name = "sad_tree_ungated"
build = "python3 tests/faults/ungate_flops.py --unit u_sad --netlist build/compact/flow/results/asap7/tavistock/base/6_final.v"
command = "make check-gated-flops FINAL_DIR=build/compact/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/compact/checks CHECKS_SRC=build/eco/src"
says = "below the specification's 95"
release = false
needs = ["build/compact/flow/results/asap7/tavistock/base/6_final.v"]

[[fault]]
name = "slvt_repair"
build = "python3 tests/faults/swap_to_slvt.py --netlist build/compact/flow/results/asap7/tavistock/base/6_final.v --def build/compact/flow/results/asap7/tavistock/base/6_final.def"
command = "make check-slvt FINAL_DIR=build/compact/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/compact/checks CHECKS_SRC=build/eco/src"
says = "above the specification's 28"
release = false
needs = ["build/compact/flow/results/asap7/tavistock/base/6_final.v", "build/compact/flow/results/asap7/tavistock/base/6_final.def"]

# The x-check and BIST faults take the release's own patches, applied to the
# one file of the ECO's source tree that each of them changes. Neither check
# remakes that tree.
[[fault]]
name = "res_valid_no_reset"
build = "patch build/eco/src/rtl/res_out.sv tests/faults/res_valid_no_reset.patch"
command = "make check-xcheck CHECK_THREADS=1 FINAL_DIR=build/compact/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/compact/checks CHECKS_SRC=build/eco/src"
says = "res_valid is x after reset"
release = false
needs = ["build/compact/flow/results/asap7/tavistock/base/6_final.v"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_scan_chains.py --netlist build/compact/flow/results/asap7/tavistock/base/6_final.v --report build/compact/flow/results/asap7/tavistock/base/scan_chains.txt"
command = "make check-scan CHECK_THREADS=1 FINAL_DIR=build/compact/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/compact/checks CHECKS_SRC=build/eco/src"
says = "the chains of the netlist are broken"
release = false
needs = ["build/compact/flow/results/asap7/tavistock/base/6_final.v", "build/compact/flow/results/asap7/tavistock/base/scan_chains.txt"]

[[fault]]
name = "unbalanced_scan_chains"
build = "python3 tests/faults/unbalance_scan_chains.py --netlist build/compact/flow/results/asap7/tavistock/base/6_final.v --report build/compact/flow/results/asap7/tavistock/base/scan_chains.txt"
command = "make check-scan CHECK_THREADS=1 FINAL_DIR=build/compact/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/compact/checks CHECKS_SRC=build/eco/src"
says = "differ by more than 5%"
release = false
needs = ["build/compact/flow/results/asap7/tavistock/base/6_final.v", "build/compact/flow/results/asap7/tavistock/base/scan_chains.txt"]

[[fault]]
name = "stuck_source_bit"
build = "patch build/eco/src/tb/models/fakeregfile_64x64.sv tests/faults/stuck_source_bit.patch"
command = "make check-mbist CHECK_THREADS=1 FINAL_DIR=build/compact/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/compact/checks CHECKS_SRC=build/eco/src"
says = "BIST_FAIL 00000400, expected 00000000"
release = false
needs = ["build/compact/flow/results/asap7/tavistock/base/6_final.v"]

# The patch changes the base RTL (rtl/interp_read.sv). The derivative's synthesis
# first remakes the ECO's source tree from the base sources and the ECO's
# patches, so the fault reaches build/eco/src/rtl, which the derivative
# synthesizes. A patch of build/eco/src alone would be undone by that remake.
[[fault]]
name = "read_enable_stuck"
patch = "tests/faults/read_enable_stuck.patch"
build = "make compact-synth"
command = "make check-enables ENABLES_NETLIST=build/compact/synth/tavistock.v FINAL_DIR=build/compact/flow/results/asap7/tavistock/base FINAL_NAME=6_final CHECKS_DIR=build/compact/checks CHECKS_SRC=build/eco/src"
says = "u_fwin_p0_odd read-enabled in"
release = false
needs = ["build/compact/synth/tavistock.v"]

# The derivative has a floorplan of its own, judged on its databases as they stand
[[fault]]
name = "turned_window_macro"
build = "bash tests/faults/turn_macro.sh build/compact/flow/results/asap7/tavistock/base"
command = "make compact-check-floorplan-db NUM_CORES=1"
says = "u_bwin_p0_even.u_macro is MX, not R180"
release = false
needs = ["build/compact/flow/results/asap7/tavistock/base/2_floorplan.odb", "build/compact/flow/results/asap7/tavistock/base/3_place.odb"]

[[fault]]
name = "abstract_without_res_valid"
build = "python3 tests/faults/drop_lef_pin.py --lef build/compact/views/tavistock.lef"
command = "make check-views-only VIEWS_DIR=build/compact/views VIEWS_RESULTS=build/compact/flow/results/asap7/tavistock/base VIEWS_CHANNEL=1"
says = "netlist port res_valid has no LEF pin"
release = false
needs = ["build/compact/views/tavistock.gds", "build/compact/views/tavistock.spef", "build/compact/views/tavistock.v", "build/compact/views/tavistock_SS.lib", "build/compact/views/tavistock_TT.lib", "build/compact/views/tavistock_FF.lib", "build/compact/flow/results/asap7/tavistock/base/6_final.def"]
