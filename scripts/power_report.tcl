# Standard-cell power of the final netlist over one dumped window

foreach name {LIBERTY NETLIST SPEF SDC VCD SCOPE MIN_ANNOTATED_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name not set"
        exit 1
    }
}
foreach file [concat $::env(LIBERTY) [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(VCD)]] {
    if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        exit 1
    }
}

# Design
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design tavistock
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Activity of the window
read_vcd -scope $::env(SCOPE) $::env(VCD)

# Nearly every pin of a standard cell must take its activity from the dump
set pins 0
set origins {}
set missing {}
foreach instance [get_cells *] {
    if {[string match fake* [get_property $instance ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "internal"} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ne "vcd" && [llength $missing] < 5} {
            lappend missing "[get_full_name $pin] ($origin)"
        }
    }
}
set annotated [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "annotated pins %d of %d (%.2f%%), by origin: %s" $annotated $pins $annotated_pct $origins]
if {$annotated_pct < $::env(MIN_ANNOTATED_PCT)} {
    puts "not annotated, for example: [join $missing {, }]"
    puts "FAIL: activity for only [format %.2f $annotated_pct]% of the pins"
    exit 1
}

# Groups: the standard cells are everything but the macros and pads
report_power -digits 6
with_output_to_variable text { report_power -digits 6 }
set groups {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
        puts "FAIL: no $group line in the power report"
        exit 1
    }
}
set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
set check [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]

# The timer adds up the instances in single precision, into each group and
# into the total apart, so on a netlist of some 90,000 cells the two sums can
# differ by a few parts in 10^4 (1.9e-4 with every clock gate taken out).
# A misread line would be far further off.
if {abs($cells - $check) > 1e-3 * abs([dict get $groups Total]) + 1e-12} {
    puts [format "FAIL: the power groups do not add up to the total (%.3e W apart)" [expr {$cells - $check}]]
    exit 1
}
puts [format "POWER cells_mw %.6f clock_mw %.6f macro_mw %.6f" [expr {$cells * 1e3}] \
    [expr {[dict get $groups Clock] * 1e3}] [expr {[dict get $groups Macro] * 1e3}]]
