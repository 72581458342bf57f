# Floorplan and scan targets on a floorplan or placed database

# CHECK_DB, CHECK_STAGE (floorplan or place), FLOW_CONFIG (the settings
# files) and STARTING_UTILIZATION (the level's target, in percent) come from
# make.
# Every miss is listed, and any miss fails.
set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "check: MISS $text"
}

proc box_um {box} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# settings of the flow
set settings {}
# FLOW_CONFIG lists the settings files in the order that they are read, so a
# later file's setting stands
foreach file $::env(FLOW_CONFIG) {
    set config [open $file]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
        miss "$name must be $wanted"
    }
}

# outline: 1.5:1, long edges north and south
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set aspect [expr {$width / $height}]
if {abs($aspect - 1.5) > 0.01} {
    miss [format "core aspect %.3f, not 1.5" $aspect]
}

# utilization: cells after scan, taps and macros over the core
set cell_area 0.0
set macros {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match "TAPCELL*" [$master getName]]} {
        lappend taps $inst
    }
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
puts [format "check: core %.3f x %.3f um, utilization %.1f%%" $width $height $utilization]
set wanted $::env(STARTING_UTILIZATION)
if {$stage eq "floorplan" && abs($utilization - $wanted) > 2.0} {
    miss [format "starting utilization %.1f%%, not %g%% within 2 points" $utilization $wanted]
}

# macros: place, orientation and channels
proc macro_named {pattern} {
    foreach inst $::macros {
        if {[regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    miss "no macro matches $pattern"
    return ""
}

# the x of a macro's signal pin edge
proc pin_edge {inst} {
    set low 1e30
    set high -1e30
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
        set low [expr {min($low, $x0)}]
        set high [expr {max($high, $x1)}]
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    expr {abs($low - $x0) < abs($x1 - $high) ? $x0 : $x1}
}

foreach {row direction orient_even orient_odd} {north f MY R0 south b R180 MX} {
    foreach polarity {0 1} {
        set even [macro_named "^u_${direction}win_p${polarity}_even\\."]
        set odd [macro_named "^u_${direction}win_p${polarity}_odd\\."]
        if {$even eq "" || $odd eq ""} {
            continue
        }
        foreach {inst wanted} [list $even $orient_even $odd $orient_odd] {
            if {[$inst getOrient] ne $wanted} {
                miss "[$inst getName] is [$inst getOrient], not $wanted"
            }
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            if {$row eq "north" && abs($y1 - $core_top) > 0.1} {
                miss "[$inst getName] is not on the north edge"
            }
            if {$row eq "south" && abs($y0 - $core_bottom) > 0.1} {
                miss "[$inst getName] is not on the south edge"
            }
        }
        set channel [expr {[pin_edge $odd] - [pin_edge $even]}]
        if {abs($channel - 10.0) > 0.5} {
            miss [format "u_%swin_p%d pins face each other across %.2f um, not 10" $direction $polarity $channel]
        }
    }
}

set anchor_0 [macro_named {^u_anchor_0\.}]
set anchor_1 [macro_named {^u_anchor_1\.}]
if {$anchor_0 ne "" && $anchor_1 ne ""} {
    if {[$anchor_0 getOrient] ne "R0" || [$anchor_1 getOrient] ne "MY"} {
        miss "anchors must be u_anchor_0 R0 and u_anchor_1 MY"
    }
    lassign [box_um [$anchor_0 getBBox]] x0 y0 x1 y1
    if {abs($x1 - $core_right) > 0.1 || abs($y1 - $core_top) > 0.1} {
        miss "u_anchor_0 is not in the north-east corner"
    }
    set channel [expr {[pin_edge $anchor_0] - [pin_edge $anchor_1]}]
    if {abs($channel - 10.0) > 0.5} {
        miss [format "anchor pins face each other across %.2f um, not 10" $channel]
    }
}
set source [macro_named {^u_src\.}]
if {$source ne ""} {
    lassign [box_um [$source getBBox]] x0 y0 x1 y1
    if {abs($y0 - $core_bottom) > 0.1 || $x0 < $core_left + 0.5 * $width} {
        miss "u_src is not on the south edge, east half"
    }
}

# keep-outs: a hard blockage at least 1 um around each macro, and no cell in it
set halo 1.0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
        lassign [box_um [$blockage getBBox]] b0 c0 b1 c1
        if {$b0 <= max($core_left, $x0 - $halo) + 0.001 && $c0 <= max($core_bottom, $y0 - $halo) + 0.001
            && $b1 >= min($core_right, $x1 + $halo) - 0.001 && $c1 >= min($core_top, $y1 + $halo) - 0.001} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "[$inst getName] has no 1 um keep-out"
    }
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        lassign [box_um [$other getBBox]] o0 p0 o1 p1
        if {$o0 < [lindex $keepout 2] - 0.001 && $o1 > [lindex $keepout 0] + 0.001
            && $p0 < [lindex $keepout 3] - 0.001 && $p1 > [lindex $keepout 1] + 0.001} {
            incr intruders
        }
    }
    if {$intruders} {
        miss "$intruders cells inside the keep-out of [$inst getName]"
    }
}

# rows: each piece is 14 um wide or holds a tap of its own
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$x1 - $x0 >= 14.0} {
        continue
    }
    set tapped 0
    foreach tap $taps {
        lassign [box_um [$tap getBBox]] t0 u0 t1 u1
        if {abs($u0 - $y0) < 0.001 && $t0 >= $x0 - 0.001 && $t1 <= $x1 + 0.001} {
            set tapped 1
            break
        }
    }
    if {!$tapped} {
        miss [format "row piece at (%.2f, %.2f), %.2f um wide, has no tap" $x0 $y0 [expr {$x1 - $x0}]]
    }
}

# pins: side and layer of each group, west groups in data flow order
set groups {
    fwin {^fwin_} west  desc {^desc_} west  control {^(clk|rst_n|scan_en|test_mode|scan_in)} west
    anc {^anc_} west  src {^src_} west  bwin {^bwin_} west
    res {^res_} east  scan_out {^scan_out} east  reg {^reg_} north
}
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {group pattern edge} $groups {
        if {[regexp $pattern $name]} {
            set side $edge
            set group_of($name) $group
            break
        }
    }
    if {$side eq ""} {
        miss "port $name belongs to no pin group"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss "port $name is not placed"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        lassign [box_um $box] x0 y0 x1 y1
        set layer [[$box getTechLayer] getName]
        set die [$block getDieArea]
        lassign [box_um $die] d0 e0 d1 e1
        set on [expr {$side eq "west" ? abs($x0 - $d0) < 0.01 : $side eq "east" ? abs($x1 - $d1) < 0.01 : abs($y1 - $e1) < 0.01}]
        if {!$on} {
            miss "port $name is not on the $side edge"
        }
        if {$layer ni [dict get $edge_layers $side]} {
            miss "port $name is on $layer"
        }
        lappend group_y($group_of($name)) [expr {($y0 + $y1) / 2.0}]
    }
}
set previous 1e30
foreach group {fwin desc control anc src bwin} {
    if {![info exists group_y($group)]} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$group_y($group)] / [llength $group_y($group)]}]
    if {$mean >= $previous} {
        miss "west pins of $group are not below the group before them"
    }
    set previous $mean
}
if {[info exists group_y(control)]} {
    set middle [expr {($core_bottom + $core_top) / 2.0}]
    foreach y $group_y(control) {
        if {abs($y - $middle) > 0.1 * $height} {
            miss "clock, reset and test pins are not at mid-height"
            break
        }
    }
}

# scan chains, traced through the netlist after stitching; repair may put
# buffers or pairs of inverters into a scan net, so both are followed
proc loads_through_buffers {net {inverted 0} {depth 0}} {
    set found {}
    if {$depth > 8} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
            set flip [expr {[string match "*INV" $kind] ? !$inverted : $inverted}]
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$out getNet] $flip [expr {$depth + 1}]]
                }
            }
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

# the instance that gives a flop its clock, through buffers and clock gates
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

if {$stage eq "place"} {
    set late_flops 0
    foreach inst [$block getInsts] {
        if {[string match "SDF*" [[$inst getMaster] getName]] && [clock_origin $inst] ne "port clk"} {
            incr late_flops
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match "SDF*" [[$inst getMaster] getName]]} {
            incr scan_flops
        } elseif {[[$inst getMaster] isSequential] && ![string match "ICG*" [[$inst getMaster] getName]]
                  && ![[$inst getMaster] isBlock] && [$inst findITerm RESETN] eq "NULL"} {
            miss "[$inst getName] is a plain flop without an asynchronous reset, off the chains"
        }
    }
    set lengths {}
    set on_chains 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            miss "scan_in\[$chain\] drives nothing"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set last ""
        set late_seen 0
        set core_seen 0
        while {1} {
            set next ""
            foreach load [loads_through_buffers $net] {
                if {[string match "*BTerm*" $load]} {
                    if {[$load getName] eq "scan_out\[$chain\]"} {
                        set next end
                    }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    set next $load
                }
            }
            if {$next eq "" || $next eq "end"} {
                break
            }
            set last [$next getInst]
            incr length

            # register port flops only on the last chain, ahead of the core flops
            if {[clock_origin $last] eq "port clk"} {
                incr core_seen
            } else {
                incr late_seen
                if {$chain != 15 || $core_seen} {
                    miss "register port flop [$last getName] is not at the head of chain 15"
                }
            }
            if {$length > $scan_flops} {
                break
            }
            set net [[$last findITerm QN] getNet]
        }
        if {$next ne "end"} {
            miss "chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
        }
        if {$last ne "" && [regexp {sync[^.]*\.stage} [$last getName]]} {
            miss "chain $chain ends on synchronizer stage [$last getName]"
        }
        lappend lengths $length
        incr on_chains $length
        if {$chain == 15 && $late_seen != $late_flops} {
            miss "chain 15 starts with $late_seen of the $late_flops register port flops"
        }
    }
    if {[llength $lengths] == 16} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        puts "check: 16 chains, $shortest to $longest flops, $on_chains of $scan_flops scan flops"
        if {$shortest == 0 || $longest > 1.05 * $shortest} {
            miss "chain lengths $shortest to $longest differ by more than 5%"
        }
        if {$on_chains != $scan_flops} {
            miss "$on_chains of $scan_flops scan flops are on the chains"
        }
    }
}

if {[llength $misses]} {
    puts "check: [llength $misses] misses"
    exit 1
}
puts "check: floorplan and scan targets met"
