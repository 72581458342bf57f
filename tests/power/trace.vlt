`verilator_config
// Only the core is dumped: the testbench's variables are no pins of the netlist
tracing_off -scope "power_top*"
tracing_on -scope "power_top.bench.dut*"
