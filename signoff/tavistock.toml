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

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
