# Release 1.1: the channel ECO on the released layout
include = "signoff/tavistock.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/tavistock.v"
def = "build/eco/final/tavistock.def"
gds = "build/eco/final/tavistock.gds"

# The ECO starts from the released routed layout and keeps its ports, pins,
# outline, placement and clock tree
[frozen]
start = "build/flow/final/tavistock.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_desc_in.channel[*", "u_seq.info_channel[*", "u_ranker.channel[*",
          "_059649_", "_059650_", "_059651_", "_059652_", "_059653_", "_059654_",
          "_059908_", "_059909_", "_059910_", "_059911_", "_059912_", "_059913_"]
reason = "the eighteen channel flops are new sinks of their neighbours' clock gates; the twelve cells that gave the result queue's channel bits their constant 0 are swept, since the channel now drives those bits"

# Bounds: twice what synthesis of the patch gives, 71 cells more than the
# release's synthesis and 101 nets that the patch connects (eco/patch.py)
[[goal]]
figure = "cells_added"
max = 142

[[goal]]
figure = "cells_moved"
max = 142

[[goal]]
figure = "nets_rerouted"
max = 202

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
sources.VDD = [["M9", 17.080, 19.470], ["M9", 17.080, 22.670], ["M9", 17.080, 25.870], ["M9", 17.080, 29.070], ["M9", 17.080, 32.270], ["M9", 11.080, 19.470], ["M9", 11.080, 22.670], ["M9", 11.080, 25.870], ["M9", 11.080, 29.070], ["M9", 11.080, 32.270], ["M9", 119.080, 19.470], ["M9", 119.080, 22.670], ["M9", 119.080, 25.870], ["M9", 119.080, 29.070], ["M9", 119.080, 32.270], ["M9", 113.080, 19.470], ["M9", 113.080, 22.670], ["M9", 113.080, 25.870], ["M9", 113.080, 29.070], ["M9", 113.080, 32.270], ["M9", 107.080, 19.470], ["M9", 107.080, 22.670], ["M9", 107.080, 25.870], ["M9", 107.080, 29.070], ["M9", 107.080, 32.270], ["M9", 221.080, 19.470], ["M9", 221.080, 22.670], ["M9", 221.080, 25.870], ["M9", 221.080, 29.070], ["M9", 221.080, 32.270], ["M9", 215.080, 19.470], ["M9", 215.080, 22.670], ["M9", 215.080, 25.870], ["M9", 215.080, 29.070], ["M9", 215.080, 32.270], ["M9", 209.080, 19.470], ["M9", 209.080, 22.670], ["M9", 209.080, 25.870], ["M9", 209.080, 29.070], ["M9", 209.080, 32.270], ["M9", 71.080, 69.470], ["M9", 71.080, 72.670], ["M9", 71.080, 75.870], ["M9", 71.080, 79.070], ["M9", 71.080, 82.270], ["M9", 65.080, 69.470], ["M9", 65.080, 72.670], ["M9", 65.080, 75.870], ["M9", 65.080, 79.070], ["M9", 65.080, 82.270], ["M9", 59.080, 69.470], ["M9", 59.080, 72.670], ["M9", 59.080, 75.870], ["M9", 59.080, 79.070], ["M9", 59.080, 82.270], ["M9", 167.080, 69.470], ["M9", 167.080, 72.670], ["M9", 167.080, 75.870], ["M9", 167.080, 79.070], ["M9", 167.080, 82.270], ["M9", 161.080, 69.470], ["M9", 161.080, 72.670], ["M9", 161.080, 75.870], ["M9", 161.080, 79.070], ["M9", 161.080, 82.270], ["M9", 17.080, 119.470], ["M9", 17.080, 122.670], ["M9", 17.080, 125.870], ["M9", 17.080, 129.070], ["M9", 17.080, 132.270], ["M9", 11.080, 119.470], ["M9", 11.080, 122.670], ["M9", 11.080, 125.870], ["M9", 11.080, 129.070], ["M9", 11.080, 132.270], ["M9", 119.080, 119.470], ["M9", 119.080, 122.670], ["M9", 119.080, 125.870], ["M9", 119.080, 129.070], ["M9", 119.080, 132.270], ["M9", 113.080, 119.470], ["M9", 113.080, 122.670], ["M9", 113.080, 125.870], ["M9", 113.080, 129.070], ["M9", 113.080, 132.270], ["M9", 107.080, 119.470], ["M9", 107.080, 122.670], ["M9", 107.080, 125.870], ["M9", 107.080, 129.070], ["M9", 107.080, 132.270], ["M9", 221.080, 119.470], ["M9", 221.080, 122.670], ["M9", 221.080, 125.870], ["M9", 221.080, 129.070], ["M9", 221.080, 132.270], ["M9", 215.080, 119.470], ["M9", 215.080, 122.670], ["M9", 215.080, 125.870], ["M9", 215.080, 129.070], ["M9", 215.080, 132.270], ["M9", 209.080, 119.470], ["M9", 209.080, 122.670], ["M9", 209.080, 125.870], ["M9", 209.080, 129.070], ["M9", 209.080, 132.270]]
sources.VSS = [["M9", 68.080, 19.470], ["M9", 68.080, 22.670], ["M9", 68.080, 25.870], ["M9", 68.080, 29.070], ["M9", 68.080, 32.270], ["M9", 62.080, 19.470], ["M9", 62.080, 22.670], ["M9", 62.080, 25.870], ["M9", 62.080, 29.070], ["M9", 62.080, 32.270], ["M9", 56.080, 19.470], ["M9", 56.080, 22.670], ["M9", 56.080, 25.870], ["M9", 56.080, 29.070], ["M9", 56.080, 32.270], ["M9", 170.080, 19.470], ["M9", 170.080, 22.670], ["M9", 170.080, 25.870], ["M9", 170.080, 29.070], ["M9", 170.080, 32.270], ["M9", 164.080, 19.470], ["M9", 164.080, 22.670], ["M9", 164.080, 25.870], ["M9", 164.080, 29.070], ["M9", 164.080, 32.270], ["M9", 158.080, 19.470], ["M9", 158.080, 22.670], ["M9", 158.080, 25.870], ["M9", 158.080, 29.070], ["M9", 158.080, 32.270], ["M9", 20.080, 69.470], ["M9", 20.080, 72.670], ["M9", 20.080, 75.870], ["M9", 20.080, 79.070], ["M9", 20.080, 82.270], ["M9", 14.080, 69.470], ["M9", 14.080, 72.670], ["M9", 14.080, 75.870], ["M9", 14.080, 79.070], ["M9", 14.080, 82.270], ["M9", 8.080, 69.470], ["M9", 8.080, 72.670], ["M9", 8.080, 75.870], ["M9", 8.080, 79.070], ["M9", 8.080, 82.270], ["M9", 116.080, 69.470], ["M9", 116.080, 72.670], ["M9", 116.080, 75.870], ["M9", 116.080, 79.070], ["M9", 116.080, 82.270], ["M9", 110.080, 69.470], ["M9", 110.080, 72.670], ["M9", 110.080, 75.870], ["M9", 110.080, 79.070], ["M9", 110.080, 82.270], ["M9", 218.080, 69.470], ["M9", 218.080, 72.670], ["M9", 218.080, 75.870], ["M9", 218.080, 79.070], ["M9", 218.080, 82.270], ["M9", 212.080, 69.470], ["M9", 212.080, 72.670], ["M9", 212.080, 75.870], ["M9", 212.080, 79.070], ["M9", 212.080, 82.270], ["M9", 206.080, 69.470], ["M9", 206.080, 72.670], ["M9", 206.080, 75.870], ["M9", 206.080, 79.070], ["M9", 206.080, 82.270], ["M9", 68.080, 119.470], ["M9", 68.080, 122.670], ["M9", 68.080, 125.870], ["M9", 68.080, 129.070], ["M9", 68.080, 132.270], ["M9", 62.080, 119.470], ["M9", 62.080, 122.670], ["M9", 62.080, 125.870], ["M9", 62.080, 129.070], ["M9", 62.080, 132.270], ["M9", 56.080, 119.470], ["M9", 56.080, 122.670], ["M9", 56.080, 125.870], ["M9", 56.080, 129.070], ["M9", 56.080, 132.270], ["M9", 170.080, 119.470], ["M9", 170.080, 122.670], ["M9", 170.080, 125.870], ["M9", 170.080, 129.070], ["M9", 170.080, 132.270], ["M9", 164.080, 119.470], ["M9", 164.080, 122.670], ["M9", 164.080, 125.870], ["M9", 164.080, 129.070], ["M9", 164.080, 132.270], ["M9", 158.080, 119.470], ["M9", 158.080, 122.670], ["M9", 158.080, 125.870], ["M9", 158.080, 129.070], ["M9", 158.080, 132.270]]

# Planted faults, one for each of the project's own checks, on the ECO's
# layout. The ECO keeps the release's floorplan, which the frozen placement
# judges, so the floorplan check has no fault here. Each build damages the ECO's final files (or a file of its patched
# source tree), and each command runs the check on them with the ECO's layout,
# check folder and source tree. The layout files that a check reads are listed
# in needs, since large built files are not copied otherwise.

[[fault]]
name = "clock_gates_open"
build = "python3 tests/faults/ungate_flops.py --all --netlist build/eco/final/tavistock.v"
command = "make check-power FINAL_DIR=build/eco/final FINAL_NAME=tavistock CHECKS_DIR=build/eco/checks CHECKS_SRC=build/eco/src"
says = "FAIL: idle share"
release = true
needs = ["build/eco/final/tavistock.v", "build/eco/final/tavistock.spef"]

[[fault]]
name = "sad_tree_ungated"
build = "python3 tests/faults/ungate_flops.py --unit u_sad --netlist build/eco/final/tavistock.v"
command = "make check-gated-flops FINAL_DIR=build/eco/final FINAL_NAME=tavistock CHECKS_DIR=build/eco/checks CHECKS_SRC=build/eco/src"
says = "below the specification's 95"
release = true
needs = ["build/eco/final/tavistock.v"]

[[fault]]
name = "slvt_repair"
build = "python3 tests/faults/swap_to_slvt.py --netlist build/eco/final/tavistock.v --def build/eco/final/tavistock.def"
command = "make check-slvt FINAL_DIR=build/eco/final FINAL_NAME=tavistock CHECKS_DIR=build/eco/checks CHECKS_SRC=build/eco/src"
says = "above the specification's 28"
release = true
needs = ["build/eco/final/tavistock.v", "build/eco/final/tavistock.def"]

# The source faults take the release's own patches, applied to the one file
# of the ECO's source tree that each of them changes
[[fault]]
name = "res_valid_no_reset"
build = "patch build/eco/src/rtl/res_out.sv tests/faults/res_valid_no_reset.patch"
command = "make check-xcheck CHECK_THREADS=1 FINAL_DIR=build/eco/final FINAL_NAME=tavistock CHECKS_DIR=build/eco/checks CHECKS_SRC=build/eco/src"
says = "res_valid is x after reset"
release = true
needs = ["build/eco/final/tavistock.v"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_scan_chains.py --netlist build/eco/final/tavistock.v --report build/eco/final/scan_chains.txt"
command = "make check-scan CHECK_THREADS=1 FINAL_DIR=build/eco/final FINAL_NAME=tavistock CHECKS_DIR=build/eco/checks CHECKS_SRC=build/eco/src"
says = "the chains of the netlist are broken"
release = true
needs = ["build/eco/final/tavistock.v", "build/eco/final/scan_chains.txt"]

[[fault]]
name = "unbalanced_scan_chains"
build = "python3 tests/faults/unbalance_scan_chains.py --netlist build/eco/final/tavistock.v --report build/eco/final/scan_chains.txt"
command = "make check-scan CHECK_THREADS=1 FINAL_DIR=build/eco/final FINAL_NAME=tavistock CHECKS_DIR=build/eco/checks CHECKS_SRC=build/eco/src"
says = "differ by more than 5%"
release = true
needs = ["build/eco/final/tavistock.v", "build/eco/final/scan_chains.txt"]

[[fault]]
name = "stuck_source_bit"
build = "patch build/eco/src/tb/models/fakeregfile_64x64.sv tests/faults/stuck_source_bit.patch"
command = "make check-mbist CHECK_THREADS=1 FINAL_DIR=build/eco/final FINAL_NAME=tavistock CHECKS_DIR=build/eco/checks CHECKS_SRC=build/eco/src"
says = "BIST_FAIL 00000400, expected 00000000"
release = true
needs = ["build/eco/final/tavistock.v"]

[[fault]]
name = "read_enable_stuck"
patch = "tests/faults/read_enable_stuck.patch"
build = "make eco-synth"
command = "make check-enables ENABLES_NETLIST=build/eco/synth/tavistock.v FINAL_DIR=build/eco/final FINAL_NAME=tavistock CHECKS_DIR=build/eco/checks CHECKS_SRC=build/eco/src"
says = "u_fwin_p0_odd read-enabled in"
release = true
needs = ["build/eco/synth/tavistock.v"]

[[fault]]
name = "abstract_without_res_valid"
build = "python3 tests/faults/drop_lef_pin.py --lef build/eco/views/tavistock.lef"
command = "make check-views-only VIEWS_DIR=build/eco/views VIEWS_RESULTS=build/flow/results/asap7/tavistock/eco1 VIEWS_CHANNEL=1"
says = "netlist port res_valid has no LEF pin"
release = true
needs = ["build/eco/views/tavistock.gds", "build/eco/views/tavistock.spef", "build/eco/views/tavistock.v", "build/eco/views/tavistock_SS.lib", "build/eco/views/tavistock_TT.lib", "build/eco/views/tavistock_FF.lib", "build/flow/results/asap7/tavistock/eco1/6_final.def"]
