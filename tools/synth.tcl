# Synthesis of the flat top for the layout flow
# Words: top, output folder, file list, constraints

lassign $argv top out_dir file_list sdc_file
set platform $::env(PLATFORM_DIR)
set corner_libs [file join $platform lib NLDM]

set_thread_count $::env(NUM_CORES)

# Libraries: slow corner, LVT and RVT, macros last
foreach vt $::env(SYNTH_VT_LIST) {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob [file join $corner_libs asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
    }
    read_liberty [glob [file join $corner_libs asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]]
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# Cells kept out
# DFFHQx4 and the falling-edge flops have no scan twin, and the
# sub-x1 drives crowd the rows. Latches and unused gating cells stay out too.
set_dont_use $::env(SYNTH_DONT_USE)

# Source
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
read_rtl -top $top {*}$sources

# Registers keep their names and values, as the RTL check needs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf clock gates from register enables
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

read_sdc -read_dir /opt/signoff $sdc_file

# The synthesis timer carries no case analysis through the register port's
# clock select, so clk would clock reg_port as well and every register port
# path would look a core period long. Paths between the two clocks are left
# out here only; layout and sign-off see the select.
set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -to [get_clocks clk]

# Synthesis keeps the multiplexer of every enable that an exception's start
# point reaches, and the core reset flop reaches them all, so its crossing
# bound into reg_clk would leave no leaf gate. The crossing is false here
# anyway, so the bound is dropped for synthesis alone.
unset_path_exceptions -from [get_cells u_rst_sync.released_n*] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_cells u_rst_sync.released_n*] -to [get_clocks reg_clk]

file mkdir $out_dir
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages [file join $out_dir stages]

write_netlist [file join $out_dir $top.v]
write_hints [file join $out_dir hints]
write_register_record [file join $out_dir registers.tsv]

report_results > [file join $out_dir results.txt]
report_cell_usage -flat > [file join $out_dir cell_usage.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
