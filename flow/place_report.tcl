# Placement: legality, constraint coverage and timing at the slow corner

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# legal cells and macros
check_placement -verbose
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Every endpoint constrained, no loop, one clock a register
check_setup -verbose > [file join $reports 3_check_setup.rpt]
set setup_report [open [file join $reports 3_check_setup.rpt]]
set setup_text [read $setup_report]
close $setup_report
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    error "place: check_setup found gaps in the constraints"
}

# timing with scan flops, gates, derates and uncertainty, slow corner
estimate_parasitics -placement
set wns [worst_slack -max -scene slow]
set tns [total_negative_slack -max -scene slow]
puts [format "place: slow corner WNS %.1f ps, TNS %.1f ps" $wns $tns]

# Worst paths by endpoint, with their start module and logic depth
set out [open [file join $reports 3_worst_paths.txt] w]
puts $out [format "%-8s %-6s %-16s %-16s %s" slack depth from_module to_module endpoint]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max 50] {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set from_module [lindex [split $start .] 0]
    set to_module [lindex [split $end .] 0]
    puts $out [format "%-8.1f %-6d %-16s %-16s %s" [get_property $path slack] $depth $from_module $to_module $end]
}
close $out
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > [file join $reports 3_worst_paths_full.txt]

# supplies of every placed cell, new buffers included
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $reports 3_grid_$net.rpt]
}

# Flops behind a clock gate, and the threshold voltage mix
proc clock_source {pin} {
    set net [$pin getNet]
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
        set master [[$driver getInst] getMaster]
        if {[string match "ICG*" [$master getName]]} {
            return gate
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return logic
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [$input getNet]
    }
    return port
}
set flops 0
set gated 0
array set threshold {L 0 R 0 SL 0}
set standard 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        incr threshold($vt)
        incr standard
    }
    if {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
        incr flops
        if {[clock_source [$inst findITerm CLK]] eq "gate"} {
            incr gated
        }
    }
}
puts [format "place: %d of %d flops behind a clock gate (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]
puts [format "place: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $standard \
    [expr {100.0 * $threshold(L) / $standard}] [expr {100.0 * $threshold(R) / $standard}] [expr {100.0 * $threshold(SL) / $standard}]]

# DEF for sign-off's early run and for pictures
write_def [file join $::env(RESULTS_DIR) 3_place.def]
