# After the tree: constraints of both modes, repair and checks

# The tree builder balances the memories' clock pins with the flops, so they
# stay on the tree as synthesis left them.

# Port budgets now count from the built tree, in both modes
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
puts [format "cts: slow corner WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast]]
puts [format "cts: shift hold WNS %.1f ps at slow, %.1f ps at fast" \
    [worst_slack -min -scene shift_slow] [worst_slack -min -scene shift_fast]]

# Every input port that is read meets a buffer first, and every output
# comes from one
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$net getITerms]
    if {![llength $pins]} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set ok [expr {[llength $pins] == 1 && ![[lindex $pins 0] isOutputSignal]}]
    } else {
        set drivers [lmap pin $pins { if {![$pin isOutputSignal]} continue; set pin }]
        set ok [expr {[llength $pins] == 1 && [llength $drivers] == 1}]
    }
    if {$ok} {
        set ok [regexp {^(BUF|HB)} [[[[lindex $pins 0] getInst] getMaster] getName]]
    }
    if {!$ok} {
        lappend unbuffered [$bterm getName]
        foreach pin $pins {
            puts "cts: [$bterm getName] meets [[$pin getInst] getName] ([[[$pin getInst] getMaster] getName])"
        }
    }
}
if {[llength $unbuffered]} {
    error "cts: ports without a buffer of their own: [join $unbuffered {, }]"
}
