# Database edits that the generated patch calls

set eco_registers {}
set eco_old_nets {}
set eco_removed {}
set eco_touched {}

proc eco_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_touched [$net getName]] < 0} {
        lappend ::eco_touched [$net getName]
    }
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the released layout"
    }
    return $inst
}

proc eco_connect {name pin net} {
    set iterm [[eco_find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    $iterm connect $net
    eco_touch $net
}

# The scan twin of a flop, as the floorplan's swap makes it
proc eco_scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
        error "eco: $master has no scan twin"
    }
    return "SDFHx${drive}_$suffix"
}

# A new flop on the clock of the neighbour nearest to the neighbours' centre,
# placed beside it, with scan_en from it too
proc eco_register {name master neighbours} {
    set block [ord::get_db_block]
    set insts {}
    set sum_x 0
    set sum_y 0
    foreach neighbour $neighbours {
        set inst [eco_find_inst $neighbour]
        lappend insts $inst
        set box [$inst getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
    }
    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]
    set nearest ""
    set best 0
    foreach inst $insts {
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [eco_scan_twin $master]] $name]
    set clock [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    eco_touch $clock
    set box [$nearest getBBox]
    $flop setLocation [$box xMin] [$box yMin]
    $flop setPlacementStatus PLACED
    lappend ::eco_registers $flop
    lappend ::eco_cells $flop
    puts "eco: $name clocked beside [$nearest getName] on [$clock getName]"
}

proc eco_pin_net {name pin} {
    set net [[[eco_find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net"
    }
    return $net
}

# An input port's net inside its port buffer, with a buffer added as the
# floorplan step adds them where the port had no load
proc eco_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [[lindex $loads 0] getInst]
        if {[string match "*_port_buffer" [$load getName]]} {
            return [[$load findITerm Y] getNet]
        }
    }
    if {[llength $loads] > 0} {
        error "eco: port $name has loads but no port buffer"
    }
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${base}_port_buffer]
    set buffered [odb::dbNet_create $block ${base}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend ::eco_cells $buffer
    eco_touch $net
    eco_touch $buffered
    return $buffered
}

proc eco_tie {value} {
    set block [ord::get_db_block]
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_tie_[llength $::eco_cells]]
    set net [odb::dbNet_create $block eco1_tie_net_[llength $::eco_cells]]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend ::eco_cells $tie
    return $net
}

# A changed register's input moves to its new cone
proc eco_reconnect {name pin net} {
    set iterm [[eco_find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_old_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

# Cells left with no load after the reconnection are removed, back to the
# registers
proc eco_sweep {} {
    set work $::eco_old_nets
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        if {$driver ne ""} {
            set master [$driver getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]]} {
                continue
            }
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            lappend ::eco_removed [$driver getName]
            odb::dbInst_destroy $driver
            foreach input $inputs {
                eco_touch $input
                lappend work $input
            }
        }
        lappend ::eco_removed_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

