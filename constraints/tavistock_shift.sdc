# Tavistock-MD scan shift mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift: every clock gate open and every flop on clk
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The register port runs on clk through its clock select while the tester
# holds reg_clk low, so reg_clk carries no clock in this mode
set_case_analysis 0 [get_ports reg_clk]

# The tester holds both resets released while it shifts, so the chains are
# never cleared on the way and no recovery or removal check applies here
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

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

# Every port takes 40% of the scan period each way
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode reg_clk rst_n reg_rst_n}} {
        lappend inputs $port
    }
}
set_input_delay {*}$core_clock -max 4000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs

set_output_delay {*}$core_clock -max 4000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
