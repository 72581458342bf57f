# Pin placement from the data flow. It placed release 1.0's pins, which
# pins_released.tcl now holds; the flow last ran it at commit 5c8a56c.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set height [expr {$core_top - $core_bottom}]
set width [expr {$core_right - $core_left}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    if {![llength $names]} {
        error "pins.tcl: no port matches $patterns"
    }
    return $names
}

# Each group gets a band in proportion to its pin count, in the order given
proc place_band {edge from to groups} {
    set total 0
    foreach group $groups {
        incr total [llength [port_names $group]]
    }
    set position $from
    foreach group $groups {
        set names [port_names $group]
        set span [expr {($to - $from) * [llength $names] / double($total)}]
        set low [expr {min($position, $position + $span)}]
        set high [expr {max($position, $position + $span)}]
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
        set position [expr {$position + $span}]
    }
}

# West: window fills at the ends, next to their macro rows, descriptors and
# anchors in between, with the clock, resets and test controls at mid-height
set middle [expr {$core_bottom + $height / 2.0}]
set control_band 6.0
place_band left [expr {$core_top - 2.0}] [expr {$middle + $control_band / 2.0}] {
    {fwin_*}
    {desc_*}
}
place_band left [expr {$middle + $control_band / 2.0}] [expr {$middle - $control_band / 2.0}] {
    {clk rst_n}
    {scan_en test_mode scan_in*}
}
place_band left [expr {$middle - $control_band / 2.0}] [expr {$core_bottom + 2.0}] {
    {anc_*}
    {src_*}
    {bwin_*}
}

# East: results in the south part, scan outputs above them
place_band right [expr {$core_bottom + 2.0}] [expr {$core_bottom + 0.45 * $height}] {
    {res_*}
    {scan_out*}
}

# North: register port above reg_port and csr, between the forward windows and the anchors
place_band top [expr {$core_left + 0.56 * $width}] [expr {$core_left + 0.76 * $width}] {
    {reg_clk reg_rst_n}
    {reg_req reg_we reg_addr* reg_wdata*}
    {reg_ack reg_rdata* reg_err}
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
