# Channel ECO on the released routed database: the patch, placement of the
# new cells with every other cell locked, scan stitching, incremental routing
# and fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_release.odb 0_release.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)

# routing settings of the floorplan
source_env_var_if_exists FASTROUTE_TCL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# placement status of every released cell
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# the patch
set eco_cells {}
source [file join $::env(PROJECT_DIR) eco procs.tcl]
source [file join $eco_dir patch.tcl]
eco_sweep
puts "eco: [llength $eco_cells] cells added, [llength $eco_removed] removed: $eco_removed"

# Start places: a flop beside its clock neighbour, logic at the centre of the
# placed cells on its nets, a few rounds so that chains of new cells settle
proc net_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $::eco_net_names [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} {
                continue
            }
            set box [$cell getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Only the nets that the patch made pull a cell: a released net such as a
# reset branch would pull it across the die
set eco_net_names {}
foreach net $eco_nets {
    dict set eco_net_names [$net getName] 1
}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match "*_buffered" [$net getName]]} {
            dict set eco_net_names [$net getName] 1
        }
    }
}
set logic {}
foreach inst $eco_cells {
    if {![$inst isPlaced]} {
        lappend logic $inst
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $logic {
        set centre [net_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $logic {
    if {![$inst isPlaced]} {
        error "eco: no place for [$inst getName]"
    }
}

# A released net that now reaches new cells far from its driver gives them
# a driver of their own: the nearest net of its buffer tree that carries the
# same value, and past 25 um a new buffer beside them
proc same_value_nets {net} {
    # walk buffers and inverters both ways, keeping the nets of the same polarity
    set seen [dict create [$net getName] 0]
    set work [list [list $net 0]]
    set nets [list $net]
    while {[llength $work] && [dict size $seen] < 4000} {
        lassign [lindex $work 0] current polarity
        set work [lrange $work 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master]} {
                continue
            }
            set flip [string match "INV*" $master]
            if {[$iterm isOutputSignal]} {
                set other [[$inst findITerm A] getNet]
            } else {
                set other [[$inst findITerm Y] getNet]
            }
            if {$other eq "NULL" || [dict exists $seen [$other getName]]} {
                continue
            }
            set other_polarity [expr {$polarity ^ $flip}]
            dict set seen [$other getName] $other_polarity
            lappend work [list $other $other_polarity]
            if {!$other_polarity} {
                lappend nets $other
            }
        }
    }
    return $nets
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set local_buffers 0
set released_nets {}
foreach inst $logic {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [dict exists $eco_net_names [$net getName]]} {
            continue
        }
        dict lappend released_nets [$net getName] $iterm
    }
}
dict for {name loads} $released_nets {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set best ""
    set best_distance 0
    foreach candidate [same_value_nets [$block findNet $name]] {
        set driver [driver_of $candidate]
        if {$driver eq "" || ![$driver isPlaced]} {
            continue
        }
        set box [$driver getBBox]
        set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        continue
    }
    set source $best
    if {$best_distance > 25 * $dbu && [llength $loads] > 1} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] eco1_local_buffer_$local_buffers]
        set source [odb::dbNet_create $block eco1_local_net_$local_buffers]
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $source
        $buffer setLocation $centre_x $centre_y
        $buffer setPlacementStatus PLACED
        lappend eco_cells $buffer
        dict set eco_net_names [$source getName] 1
        eco_touch $best
        incr local_buffers
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $source} {
            eco_touch [$iterm getNet]
            $iterm disconnect
            $iterm connect $source
        }
    }
    puts [format "eco: %d loads of %s on %s, driver %.1f um away" [llength $loads] $name [$source getName] \
        [expr {double($best_distance) / $dbu}]]
}
puts "eco: $local_buffers local buffers"

# Only the new cells move: every released cell is locked around the
# legalizer
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        $inst setPlacementStatus [dict get $released $name]
    }
}
check_placement -verbose
foreach inst $eco_cells {
    set box [$inst getBBox]
    puts [format "eco: placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
}

# Scan chains as they stand, from each scan_in through the SI pins. A hop
# can pass through hold buffers, so the search goes through buffers.
proc scan_successor {net} {
    set work [list $net]
    for {set step 0} {$step < 5000 && [llength $work]} {incr step} {
        set current [lindex $work 0]
        set work [lrange $work 1 end]
        foreach bterm [$current getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                return [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $iterm]
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend work [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}
proc chain_flops {chain} {
    set block [ord::get_db_block]
    lassign [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]] kind pin
    set flops {}
    for {set step 0} {$step < 100000 && $pin ne ""} {incr step} {
        if {$kind eq "port"} {
            if {[$pin getName] ne "scan_out\[$chain\]"} {
                error "eco: chain $chain ends at [$pin getName]"
            }
            return $flops
        }
        set flop [$pin getInst]
        lappend flops $flop
        lassign [scan_successor [[$flop findITerm QN] getNet]] kind pin
    }
    error "eco: chain $chain does not reach scan_out\[$chain\] after [llength $flops] flops, the last [[lindex $flops end] getName]"
}
set chain_count 16
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [llength [chain_flops $chain]]
}
puts "eco: chains before stitching $lengths"

# Each new flop goes after the nearest flop on the core clock, on a chain
# that stays within 5% of the shortest. The register port's flops lead the
# last chain and keep it.
set shortest [tcl::mathfunc::min {*}$lengths]
foreach flop $eco_registers {
    set box [$flop getBBox]
    set best ""
    set best_distance 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {[lindex $lengths $chain] + 1 > floor(1.05 * $shortest)} {
            continue
        }
        foreach candidate [chain_flops $chain] {
            if {[string match "u_reg_port.*" [$candidate getName]]} {
                continue
            }
            set other [$candidate getBBox]
            set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
                set best_chain $chain
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain for [$flop getName]"
    }
    set successor [lindex [scan_successor [[$best findITerm QN] getNet]] 1]
    set link [$successor getNet]
    set flop_q [[$flop findITerm QN] getNet]
    if {$flop_q eq "NULL"} {
        set flop_q [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $flop_q
    }
    [$flop findITerm SI] connect $link
    $successor disconnect
    $successor connect $flop_q
    eco_touch $link
    eco_touch $flop_q
    lset lengths $best_chain [expr {[lindex $lengths $best_chain] + 1}]
    puts [format "eco: %s on chain %d after %s, %.1f um away" [$flop getName] $best_chain [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

# chain report, as the placement step writes it
set report [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [chain_flops $chain]
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $flops]"
    foreach flop $flops {
        puts $report "  [$flop getName]"
    }
    lappend lengths [llength $flops]
}
close $report
puts "eco: chains after stitching $lengths"

# endpoints that the ECO made or rewired, for the repair round
set endpoints [open [file join $::env(RESULTS_DIR) eco_endpoints.txt] w]
foreach flop $eco_registers {
    puts $endpoints "[$flop getName] D"
    puts $endpoints "[$flop getName] SI"
    lassign [scan_successor [[$flop findITerm QN] getNet]] kind pin
    if {$kind eq "flop"} {
        puts $endpoints "[[$pin getInst] getName] SI"
    }
}
# The flops that share a clock net with a new flop see that net's clock
# later, so their hold is checked again too
foreach flop $eco_registers {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && $sink ne $flop && [[$sink getMaster] isSequential]} {
            foreach pin {D SI} {
                if {[$sink findITerm $pin] ne "NULL"} {
                    puts $endpoints "[$sink getName] $pin"
                }
            }
        }
    }
}
foreach line [split [string trim [read [open [file join $eco_dir patch.tcl]]]] "\n"] {
    if {[regexp {^eco_reconnect \{([^\}]+)\} (\S+)} $line -> name pin]} {
        puts $endpoints "$name $pin"
    }
}
close $endpoints

orfs_write_db $::env(RESULTS_DIR)/1_eco_placed.odb

if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY)} {
    exit
}

# incremental routing of the touched nets
set rerouted 0
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill and supply pins
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/2_eco_routed.odb
