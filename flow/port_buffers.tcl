# A buffer on every input port that still meets logic

# Port buffering leaves out clock inputs and inputs under case analysis
# (reg_clk, test_mode), so these get one here. The clk port is left to the
# tree, whose root buffer sits on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_cell BUFx4_ASAP7_75t_R

proc is_buffer {master} {
    regexp {^(BUF|HB)} [$master getName]
}

# Timing repair takes out port buffers that don't pay and rebuffers port
# nets, so the existing buffers and every port's own net are kept as well
# (FLOW_KEEP_PORT_BUFFERS)
set keep_existing [expr {[info exists ::env(FLOW_KEEP_PORT_BUFFERS)] && $::env(FLOW_KEEP_PORT_BUFFERS)}]

set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set name [$bterm getName]
    if {$name eq "clk"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
        if {$keep_existing} {
            set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
            set_dont_touch [get_nets [$net getName]]
        }
        continue
    }
    if {![llength $loads]} {
        continue
    }

    # just inside the core, level with the pin
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -buffer_name ${base}_port_buffer -net_name ${base}_buffered -location [list $x $y]]
    set_dont_touch $buffer
    if {$keep_existing} {
        set_dont_touch [get_nets [[$bterm getNet] getName]]
    }
    puts "port_buffers: $name drove [llength $loads] pins, now [get_name $buffer]"
    incr added
}
puts "port_buffers: $added input ports buffered"

# likewise the buffers that drive the outputs: placement's repair can leave
# an output on an inverter or a register, so those get a buffer here
if {$keep_existing} {
    set kept 0
    set output_added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal] && [is_buffer [[[lindex $pins 0] getInst] getMaster]]} {
            set_dont_touch [get_cells [[[lindex $pins 0] getInst] getName]]
            set_dont_touch [get_nets [$net getName]]
            incr kept
            continue
        }
        set name [$bterm getName]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
        set base [regsub -all {[^A-Za-z0-9_]} $name _]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] \
            -buffer_name ${base}_port_buffer -net_name ${base}_unbuffered -location [list $x $y]]
        set_dont_touch $buffer
        set_dont_touch [get_nets [[$bterm getNet] getName]]
        incr output_added
    }
    puts "port_buffers: $kept output buffers kept, $output_added added"
}
