include = "signoff/tavistock.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/tavistock.v"
def = "build/flow/final/tavistock.def"
gds = "build/flow/final/tavistock.gds"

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
names = ["desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "reserved descriptor bits, ignored as the interface description states"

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
from = ["u_rst_sync.held_n"]
modes = ["func"]
reason = "the synchronized core reset is asserted asynchronously and held for at least fifty cycles"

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
sources.VDD = [["M9", 18.080, 22.080], ["M9", 11.680, 22.080], ["M9", 120.480, 22.080], ["M9", 114.080, 22.080], ["M9", 107.680, 22.080], ["M9", 222.880, 22.080], ["M9", 216.480, 22.080], ["M9", 210.080, 22.080], ["M9", 69.280, 77.490], ["M9", 62.880, 77.490], ["M9", 171.680, 77.490], ["M9", 165.280, 77.490], ["M9", 158.880, 77.490], ["M9", 18.080, 132.900], ["M9", 11.680, 132.900], ["M9", 120.480, 132.900], ["M9", 114.080, 132.900], ["M9", 107.680, 132.900], ["M9", 222.880, 132.900], ["M9", 216.480, 132.900], ["M9", 210.080, 132.900]]
sources.VSS = [["M9", 72.480, 22.080], ["M9", 66.080, 22.080], ["M9", 59.680, 22.080], ["M9", 168.480, 22.080], ["M9", 162.080, 22.080], ["M9", 21.280, 77.490], ["M9", 14.880, 77.490], ["M9", 8.480, 77.490], ["M9", 117.280, 77.490], ["M9", 110.880, 77.490], ["M9", 219.680, 77.490], ["M9", 213.280, 77.490], ["M9", 72.480, 132.900], ["M9", 66.080, 132.900], ["M9", 59.680, 132.900], ["M9", 168.480, 132.900], ["M9", 162.080, 132.900]]
