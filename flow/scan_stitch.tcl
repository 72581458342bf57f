# Scan chains stitched by location after a first placement

set block [ord::get_db_block]
set chain_count 16
set sweeps 3

# A first placement, since the pins were placed with the floorplan
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon]
}

set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set total [llength $flops]
if {$total < $chain_count} {
    error "scan_stitch: only $total scan flops"
}

# The instance that gives a flop its clock, through buffers and clock gates:
# the clk port for the core registers, the clock select for the register port
proc clock_origin {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {[string match "ICG*" $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return [$driver getName]
        }
    }
    return none
}

proc first_stage {inst} {
    regexp {sync[^.]*\.stage} [$inst getName]
}

proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# In shift the register port's flops take clk through the clock select,
# later than the core flops. They all go on the last chain, first after its
# scan_in, so that each of their hops launches late into an early flop and
# never the other way. The functional constraints time that scan_in on
# reg_clk for the same reason.
set late {}
set early {}
foreach entry $flops {
    if {[clock_origin [lindex $entry 0]] eq "port clk"} {
        lappend early $entry
    } else {
        lappend late $entry
    }
}
set last_chain [expr {$chain_count - 1}]
set late_size [expr {$total - $last_chain * $total / $chain_count}]
if {[llength $late] > $late_size} {
    error "scan_stitch: [llength $late] register port flops do not fit on one chain of $late_size"
}

# With SCAN_ORDER = gate, each sweep walks the flops of one clock gate in a
# run before the next. A hop between two gates' flops crosses two branches
# of the tree, and in the 1.0 layout such hops held 98% of the hold buffers
# on scan paths. A gate's flops split into runs where they lie more than
# 10 um apart in x, and the runs go west to east by their first flop.
set by_gate [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "gate"}]
set ::scan_run_gap [expr {10 * [$block getDbUnitsPerMicron]}]

proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return none
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[string match "ICG*" [$master getName]]} {
                return [[$iterm getInst] getName]
            }
        }
    }
    return free
}

proc gate_runs {part} {
    set groups [dict create]
    foreach entry $part {
        set gate [clock_driver [lindex $entry 0]]
        if {$gate eq "free"} {
            set gate "free [lindex $entry 1] [[lindex $entry 0] getName]"
        }
        dict lappend groups $gate $entry
    }
    set runs {}
    dict for {gate members} $groups {
        set run {}
        foreach entry [lsort -integer -index 1 $members] {
            if {[llength $run] && [lindex $entry 1] - [lindex $run end 1] > $::scan_run_gap} {
                lappend runs $run
                set run {}
            }
            lappend run $entry
        }
        lappend runs $run
    }
    set ordered {}
    foreach run [lsort -command {apply {{a b} {
        expr {[lindex $a 0 1] - [lindex $b 0 1]}
    }}} $runs] {
        lappend ordered {*}$run
    }
    return $ordered
}

# Sixteen horizontal bands of the core flops, each walked as one chain in
# three sweeps (west to east, back, and west to east again), so that lengths
# differ by one flop at most with the register port's flops counted in
set early [lsort -integer -index 2 $early]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {min(($chain + 1) * $total / $chain_count, $total - [llength $late]) - 1}]
    set band [lrange $early $first $last]

    # sweeps within the band, alternating direction
    set ordered {}
    if {$chain == $last_chain} {
        foreach entry [lsort -integer -index 1 $late] {
            lappend ordered [lindex $entry 0]
        }
    }
    set size [llength $band]
    for {set sweep 0} {$sweep < $sweeps} {incr sweep} {
        set part [lrange $band [expr {$sweep * $size / $sweeps}] [expr {($sweep + 1) * $size / $sweeps - 1}]]
        if {$by_gate} {
            set part [gate_runs $part]
        } else {
            set part [lsort -integer -index 1 $part]
        }
        if {$sweep % 2} {
            set part [lreverse $part]
        }
        foreach entry $part {
            lappend ordered [lindex $entry 0]
        }
    }

    # A chain ending on a synchronizer's first stage would put a metastable
    # value on scan_out, so such a stage moves away from the end
    set end [expr {[llength $ordered] - 1}]
    set swap $end
    while {$swap > 0 && [first_stage [lindex $ordered $swap]]} {
        incr swap -1
    }
    if {$swap != $end} {
        set moved [lindex $ordered $swap]
        set ordered [lreplace $ordered $swap $swap]
        lappend ordered $moved
    }
    lappend chains $ordered
}

# wiring
set report [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set lengths {}
set chain 0
foreach ordered $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $scan_enable} {
            error "scan_stitch: [$inst getName] has SE off scan_en"
        }
        set previous [output_net $inst]
    }

    # scan_out leaves its tie and takes the last flop
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set driver [[lindex [$old getITerms] 0] getInst]
            if {[string match "TIE*" [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $old
        } elseif {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $out connect $previous

    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $ordered]"
    foreach inst $ordered {
        puts $report "  [$inst getName]"
    }
    lappend lengths [llength $ordered]
    incr chain
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $total flops on $chain_count chains, $shortest to $longest long, [llength $late] on the register clock first on chain $last_chain"
if {$longest > 1.05 * $shortest} {
    error "scan_stitch: chain lengths differ by more than 5%"
}
