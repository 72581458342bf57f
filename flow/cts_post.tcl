# After the tree: memories, constraints and repair

set block [ord::get_db_block]
set db [ord::get_db]

# the gate or port at the top of a clock net, through tree buffers
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return port
}

# leaf nets of the ungated register tree: driven by a tree buffer, feeding
# flops, and reached from the clk pin without a gate
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match "clk*" [$net getName]]} {
        continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                  && ![string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver eq "" || !$flops || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {[clock_root $net] eq "port"} {
        lappend leaves [list $net [$driver getInst]]
    }
}
if {![llength $leaves]} {
    error "cts: no ungated leaf of the register tree"
}

# Each memory gets a leaf buffer of its own beside its clock pin, fed from
# the net above the nearest register leaf, so that it is clocked at the same
# level of the tree as the flops that talk to it
set dbu [$block getDbUnitsPerMicron]
set leaf_masters [dict create]
foreach leaf $leaves {
    dict incr leaf_masters [[[lindex $leaf 1] getMaster] getName]
}
set leaf_master [$db findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]]
set pins_file [open [file join $::env(RESULTS_DIR) macro_clock_pins.txt]]
set pins_by_macro [dict create]
foreach line [split [string trim [read $pins_file]] "\n"] {
    lassign $line inst_name pin_name
    dict lappend pins_by_macro $inst_name $pin_name
}
close $pins_file
set count 0
dict for {inst_name pin_names} $pins_by_macro {
    set macro [$block findInst $inst_name]
    set first [$macro findITerm [lindex $pin_names 0]]
    lassign [$first getAvgXY] found x y

    # nearest leaf buffer
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf net buffer
        set box [$buffer getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $buffer
        }
    }
    set parent ""
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set parent [$iterm getNet]
        }
    }

    # the new leaf, a little outside the keep-out on the pin side
    set box [$macro getBBox]
    set outward [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($x + $outward * 2.0 * $dbu)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach pin_name $pin_names {
        [$macro findITerm $pin_name] connect $net
    }
    puts [format "cts: %s on clkbuf_macro_%d, fed from %s beside leaf %s %.1f um away" \
        $inst_name $count [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr count
}
global_connect
detailed_placement

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
puts [format "cts: slow corner WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast]]
