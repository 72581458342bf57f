# Late paths by class: the registers that end them, grouped by unit and by
# register word, at one corner

# CLASSES_DB, CLASSES_LIBS, CLASSES_SDC and CLASSES_OUT come from make, with
# CLASSES_SPEF for a routed database (else wires are estimated from the
# placement), and CLASSES_CLOCKED once the tree is built. CLASSES_SLACK is
# the slack below which a path counts.
define_corners slow
foreach lib $::env(CLASSES_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(CLASSES_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    read_spef -corner slow $::env(CLASSES_SPEF)
    set wires "extracted ([file tail $::env(CLASSES_SPEF)])"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
if {[info exists ::env(CLASSES_CLOCKED)] && $::env(CLASSES_CLOCKED)} {
    set_propagated_clock [all_clocks]
}
set limit [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0.0}]

# worst path to each endpoint below the limit
set classes [dict create]
set units [dict create]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }

    # class: the endpoint's register word, without bit index and cell suffix
    regsub {/[A-Z]+$} $end {} word
    regsub {\$_.*$} $word {} word
    regsub -all {\[[0-9]+\]} $word {[*]} word
    regsub {(\[\*\])+$} $word {} word
    if {[string match "clockgate*" $end]} {
        set unit "(clock gates)"
        set word "clockgate*/ENA"
    } elseif {[string first . $end] < 0} {
        set unit "(ports)"
    } else {
        set unit [lindex [split $end .] 0]
    }
    if {![dict exists $classes $word]} {
        dict set classes $word [list $slack 0 0.0 $depth $start]
    }
    lassign [dict get $classes $word] worst ends total worst_depth worst_start
    dict set classes $word [list $worst [expr {$ends + 1}] [expr {$total + min($slack, 0.0)}] $worst_depth $worst_start]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack 0 0.0]
    }
    lassign [dict get $units $unit] worst ends total
    dict set units $unit [list [expr {min($worst, $slack)}] [expr {$ends + 1}] [expr {$total + min($slack, 0.0)}]]
    incr count
}

set out [open $::env(CLASSES_OUT) w]
puts $out "# [file tail $::env(CLASSES_DB)], [file tail $::env(CLASSES_SDC)], slow corner, wires $wires"
puts $out [format "# WNS %.1f ps, TNS %.1f ps, %d endpoints under %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] $count $limit]
puts $out ""
puts $out [format "%-16s %9s %7s %12s" unit worst ends tns]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] worst ends total
    puts $out [format "%-16s %9.1f %7d %12.1f" $unit $worst $ends $total]
}
puts $out ""
puts $out [format "%-56s %9s %6s %10s %5s  %s" class worst ends tns depth worst_start]
foreach word [lsort -command {apply {{a b} {
        expr {[lindex [dict get $::classes $a] 0] < [lindex [dict get $::classes $b] 0] ? -1 : 1}}}} [dict keys $classes]] {
    lassign [dict get $classes $word] worst ends total depth start
    puts $out [format "%-56s %9.1f %6d %10.1f %5d  %s" $word $worst $ends $total $depth $start]
}
close $out
puts "classes: $count endpoints under $limit ps, written to $::env(CLASSES_OUT)"
