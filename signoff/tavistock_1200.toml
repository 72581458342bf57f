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
