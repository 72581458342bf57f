# Tavistock-MD speed grade 1200, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Test controls held off
set_case_analysis 0 [get_ports test_mode]

# The layout flow leaves scan_en free (FLOW_SCAN_FREE) so that the shift
# paths get hold repair. Sign-off and synthesis hold it at 0.
if {![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# Slow corner with on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take a wider derate
set memories [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Descriptor, anchor and result streams
set late_inputs [get_ports {desc_valid desc_data[*] anc_valid anc_data[*] res_ready}]
set_input_delay {*}$core_clock -max 450 $late_inputs
set_input_delay {*}$core_clock -min 0 $late_inputs

# Source and window fill streams
set fill_inputs [get_ports {src_valid src_data[*] fwin_valid fwin_data[*] bwin_valid bwin_data[*]}]
set_input_delay {*}$core_clock -max 400 $fill_inputs
set_input_delay {*}$core_clock -min 0 $fill_inputs

# Every core output, the readies included
set core_outputs [get_ports {res_valid res_data[*] desc_ready src_ready fwin_ready bwin_ready anc_ready}]
set_output_delay {*}$core_clock -max 500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max 5000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Asynchronous resets
set reset_stages [get_cells {u_rst_sync.stage* u_rst_sync.held_n*}]
# The core reset is asserted without a clock and released through the two
# stages of its synchronizer, so only a bound of one core period is kept from
# the pin to their clears. The flop after them is an ordinary register.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_n] -to $reset_stages
# Its release is made safe by the synchronizer, not by a removal check
set_false_path -hold -from [get_ports rst_n] -to $reset_stages

# The register port's reset keeps the register port's 5 ns budget, and its
# recovery at the synchronizer is timed on reg_clk
set_input_delay {*}$register_clock -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]
set register_reset_stages [get_cells {u_reg_port.u_reset_sync.stage* u_reg_port.u_reset_sync.held_n*}]
# The port reset's release at its synchronizer is made safe by the two stages
set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_stages

# Scan ports carry no traffic here but keep the core budget. The last chain
# starts on the register port's flops, so its scan_in is timed on reg_clk.
set core_scan_inputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
}
set register_scan_input [get_ports {scan_in[15]}]
set_input_delay {*}$core_clock -max 450 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$register_clock -max 450 $register_scan_input
set_input_delay {*}$register_clock -min 0 $register_scan_input
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# The layout flow times scan_en like a core port, so that it gets a buffer
# tree and the shift paths get hold repair, and gives rst_n a clock so that
# its paths count as constrained. Sign-off holds scan_en at 0 here.
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)} {
    # scan_en counts from reg_clk here. From clk it would reach the register
    # port's flops in a 0.4 ps window, since twelve core periods of 833.3 ps
    # end 0.4 ps before a reg_clk edge. From reg_clk the core flops see at
    # least 800.1 ps for setup, and hold against the coincident edges adds
    # about 20 hold buffers to the scan_en tree, which shift timing doesn't need.
    set_input_delay {*}$register_clock -max 200 [get_ports scan_en]
    set_input_delay {*}$register_clock -min 0 [get_ports scan_en]
    set_input_delay -clock clk 0 [get_ports rst_n]
}

# Register handshake between reg_clk and clk
set request_side [get_cells {u_reg_port.req_level* u_reg_port.req_we* u_reg_port.req_addr* u_reg_port.req_wdata*}]
# The request and acknowledge are levels that reach the other clock through a
# two-flop synchronizer, and the fields beside them are held until the level
# is seen, so each crossing keeps one core period as its bound.
set_max_delay 833.3 -ignore_clock_latency -from $request_side -to [get_clocks clk]
# The level meets a synchronizer and the fields are read only after it, so no hold
set_false_path -hold -from $request_side -to [get_clocks clk]

set acknowledge_side [get_cells {u_csr.ack_level* u_csr.ack_rdata* u_csr.ack_err*}]
# The acknowledge level and the held read data and error, back to reg_clk
set_max_delay 833.3 -ignore_clock_latency -from $acknowledge_side -to [get_clocks reg_clk]
# The acknowledge meets a synchronizer and the data are read only after it
set_false_path -hold -from $acknowledge_side -to [get_clocks reg_clk]

set core_reset_state [get_cells {u_rst_sync.released_n*}]
# The core reset state reaches reg_port through its own synchronizer
set_max_delay 833.3 -ignore_clock_latency -from $core_reset_state -to [get_clocks reg_clk]
# The reset level is sampled by a two-flop synchronizer, so no hold applies
set_false_path -hold -from $core_reset_state -to [get_clocks reg_clk]
