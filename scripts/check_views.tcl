# Hand-off views: every file, LEF pins against the netlist, Liberty arcs by corner

# VIEWS_DIR, VIEWS_TOP, VIEWS_CORNERS and VIEWS_DEF come from make
set dir $::env(VIEWS_DIR)
set top $::env(VIEWS_TOP)
set corners $::env(VIEWS_CORNERS)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "views: $::failures failures"
        exit 1
    }
    puts "views: PASS"
    exit 0
}

proc read_text {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return $text
}

# Clock of each port in functional mode, first match wins. The models are
# written with scan_en and test_mode held at 0, and the reserved descriptor
# bits and reg_wdata[7] are read by no register, so these have no arcs. From
# release 1.1 (VIEWS_CHANNEL=1) the descriptor's top bits are the channel.
set port_clocks {
    clk                     clock
    reg_clk                 clock
    scan_en                 none
    test_mode               none
    {desc_data\[12[2-7]\]}  none
    {reg_wdata\[7\]}        none
    {scan_in\[15\]}         reg_clk
    reg_*                   reg_clk
    rst_n                   clk
    desc_*                  clk
    src_*                   clk
    fwin_*                  clk
    bwin_*                  clk
    anc_*                   clk
    res_*                   clk
    scan_in*                clk
    scan_out*               clk
}
if {[info exists ::env(VIEWS_CHANNEL)] && $::env(VIEWS_CHANNEL)} {
    set port_clocks [dict remove $port_clocks {desc_data\[12[2-7]\]}]
}

proc port_clock {name} {
    foreach {pattern clock} $::port_clocks {
        if {[string match $pattern $name]} {
            return $clock
        }
    }
    return ""
}

# every view is there
set views [list $top.gds $top.lef $top.v $top.spef ${top}_func.sdc ${top}_shift.sdc power_sources.toml]
foreach corner $corners {
    lappend views ${top}_$corner.lib
}
foreach view $views {
    set path [file join $dir $view]
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty view $view"
    }
}
if {$failures} {
    finish
}

# GDS stream header
set file [open [file join $dir $top.gds] rb]
binary scan [read $file 4] H8 header
close $file
if {$header ne "00060002"} {
    fail "$top.gds does not start with a GDS header"
}

# SPEF of this design
set file [open [file join $dir $top.spef] r]
set spef_head [read $file 4096]
close $file
if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $spef_head -> spef_design] || $spef_design ne $top} {
    fail "$top.spef names no design $top"
}

# both modes' constraints, as the layout resolved them
foreach {mode held} {func 0 shift 1} {
    set sdc [read_text [file join $dir ${top}_$mode.sdc]]
    if {[string first "create_clock -name clk " $sdc] < 0} {
        fail "${top}_$mode.sdc has no clock clk"
    }
    if {[string first "set_case_analysis $held \[get_ports {scan_en}\]" $sdc] < 0} {
        fail "${top}_$mode.sdc does not hold scan_en at $held"
    }
}

# Ports of the netlist, bit by bit
set netlist [read_text [file join $dir $top.v]]
if {![regexp -indices "\\mmodule\\s+$top\\s*\\((\[^;\]*)\\);" $netlist whole names_range]} {
    fail "$top.v has no module $top"
    finish
}
set header_names {}
foreach name [split [string range $netlist {*}$names_range] ","] {
    lappend header_names [string trim $name]
}
set body_end [string first "endmodule" $netlist [lindex $whole 1]]
set body [string range $netlist [lindex $whole 1] $body_end]
set declared {}
set netlist_ports [dict create]
foreach {line direction range msb lsb names} \
    [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);} $body] {
    foreach name [split $names ","] {
        set name [string trim $name]
        lappend declared $name
        if {$range eq ""} {
            dict set netlist_ports $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {1} {incr bit $step} {
            dict set netlist_ports "$name\[$bit\]" $direction
            if {$bit == $lsb} {
                break
            }
        }
    }
}
if {[lsort $header_names] ne [lsort $declared]} {
    fail "$top.v: the port list and the port declarations differ"
}
puts "netlist: [dict size $netlist_ports] port bits"

# LEF abstract
set macro ""
set size {}
set pins [dict create]
set obstruction_layers {}
set section ""
set pin ""
set layer ""
foreach line [split [read_text [file join $dir $top.lef]] "\n"] {
    set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
    switch -- [lindex $words 0] {
        MACRO {
            set macro [lindex $words 1]
        }
        SIZE {
            set size [list [lindex $words 1] [lindex $words 3]]
        }
        PIN {
            set section pin
            set pin [lindex $words 1]
            dict set pins $pin {direction "" use "" shapes {}}
        }
        OBS {
            set section obs
        }
        DIRECTION {
            if {$section eq "pin"} {
                dict set pins $pin direction [string tolower [lindex $words 1]]
            }
        }
        USE {
            if {$section eq "pin"} {
                dict set pins $pin use [lindex $words 1]
            }
        }
        LAYER {
            set layer [lindex $words 1]
            if {$section eq "obs"} {
                lappend obstruction_layers $layer
            }
        }
        RECT {
            if {$section eq "pin"} {
                set shapes [dict get $pins $pin shapes]
                lappend shapes [list $layer {*}[lrange $words end-3 end]]
                dict set pins $pin shapes $shapes
            }
        }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $pin} {
                set section ""
            } elseif {$section eq "obs" && [llength $words] == 1} {
                set section ""
            }
        }
    }
}
if {$macro ne $top} {
    fail "$top.lef has no macro $top"
    finish
}
lassign $size width height

# the abstract's size against the routed die
set file [open $::env(VIEWS_DEF) r]
set def_head [read $file 65536]
close $file
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $def_head -> dbu]
    || ![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def_head -> x0 y0 x1 y1]} {
    fail "no die area in $::env(VIEWS_DEF)"
} elseif {abs(($x1 - $x0) / double($dbu) - $width) > 0.001 || abs(($y1 - $y0) / double($dbu) - $height) > 0.001} {
    fail "$top.lef is $width x $height um, the die [expr {($x1 - $x0) / double($dbu)}] x [expr {($y1 - $y0) / double($dbu)}]"
}

# signal pins equal the ports, each on the die edge
set sides [dict create]
set supplies [dict create]
dict for {name pin} $pins {
    set use [dict get $pin use]
    if {$use in {POWER GROUND}} {
        dict set supplies $name $use
        if {![llength [dict get $pin shapes]]} {
            fail "supply pin $name has no shape"
        }
        continue
    }
    if {![dict exists $netlist_ports $name]} {
        fail "LEF pin $name is no port of the netlist"
        continue
    }
    if {[dict get $pin direction] ne [dict get $netlist_ports $name]} {
        fail "LEF pin $name is [dict get $pin direction], the netlist port [dict get $netlist_ports $name]"
    }
    if {![llength [dict get $pin shapes]]} {
        fail "LEF pin $name has no shape"
        continue
    }
    foreach shape [dict get $pin shapes] {
        lassign $shape layer left bottom right top_edge
        if {$left <= 0.0} {
            set side west
        } elseif {$right >= $width} {
            set side east
        } elseif {$bottom <= 0.0} {
            set side south
        } elseif {$top_edge >= $height} {
            set side north
        } else {
            fail "LEF pin $name lies inside the block at ($left, $bottom)"
            continue
        }
        dict incr sides "$side $layer"
    }
}
dict for {name direction} $netlist_ports {
    if {![dict exists $pins $name]} {
        fail "netlist port $name has no LEF pin"
    }
}
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [dict get $supplies $name] ne $use} {
        fail "no $name pin of use $use"
    }
}
if {![llength $obstruction_layers]} {
    fail "$top.lef has no obstruction"
}
puts "lef: $width x $height um, [expr {[dict size $pins] - [dict size $supplies]}] signal pins, supplies [dict keys $supplies]"
dict for {side count} $sides {
    puts "lef: $count pin shapes $side"
}
puts "lef: obstructions on [join $obstruction_layers { }]"

# Liberty models: the ports, and arcs on the expected clock only
proc arc_kind {role} {
    switch -- $role {
        setup - hold { return check }
        "Reg Clk to Q" { return output }
        width - period - "min clock tree path" - "max clock tree path" { return clock }
        default { return other }
    }
}

proc model_ports {cell} {
    set found [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set found [$member name] [get_property $member direction]
            }
            $members finish
        } else {
            dict set found [$port name] [get_property $port direction]
        }
    }
    $ports finish
    return $found
}

define_corners {*}$corners
foreach corner $corners {
    set path [file join $dir ${top}_$corner.lib]
    if {[catch {read_liberty -corner $corner $path} message]} {
        fail "${top}_$corner.lib does not read: $message"
        continue
    }
    set cells [get_lib_cells -quiet ${top}_$corner/$top]
    if {![llength $cells]} {
        fail "${top}_$corner.lib has no cell $top in library ${top}_$corner"
        continue
    }
    set cell [lindex $cells 0]

    set ports [model_ports $cell]
    dict for {name direction} $netlist_ports {
        if {![dict exists $ports $name]} {
            fail "$corner: port $name is missing from the model"
        } elseif {[dict get $ports $name] ne $direction} {
            fail "$corner: port $name is [dict get $ports $name] in the model"
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $netlist_ports $name]} {
            fail "$corner: model pin $name is no port of the netlist"
        }
    }

    # roles of each pin's arcs, keyed by the related clock
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set related [expr {$from eq "NULL" ? "" : [$from name]}]
        set kind [arc_kind [$arc_set role]]
        dict lappend arcs [[$arc_set to] name] [list $kind $related [$arc_set role]]
    }

    set timed 0
    dict for {name direction} $netlist_ports {
        set clock [port_clock $name]
        set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        switch -- $clock {
            "" {
                fail "$corner: port $name has no expected clock in this check"
            }
            none {
                if {[llength $found]} {
                    fail "$corner: $name is held in functional mode but has arcs: $found"
                }
            }
            clock {
                foreach arc $found {
                    if {[lindex $arc 0] ne "clock"} {
                        fail "$corner: clock $name has a [lindex $arc 2] arc"
                    }
                }
            }
            default {
                set roles {}
                foreach arc $found {
                    lassign $arc kind related role
                    if {$related ne $clock} {
                        fail "$corner: $name has a $role arc from '$related', not $clock"
                    }
                    lappend roles $role
                }
                set wanted [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
                foreach role $wanted {
                    if {$role ni $roles} {
                        fail "$corner: $name has no $role arc to $clock"
                    }
                }
                foreach role $roles {
                    if {$role ni $wanted} {
                        fail "$corner: $name has an unexpected $role arc"
                    }
                }
                incr timed
            }
        }
    }
    puts "$corner: [dict size $ports] ports, $timed with arcs to their clock"
}
if {$failures} {
    finish
}

# Each model holds its own corner: the slow one is the latest. A wrapper
# times every port against zero external delay at each corner.
file mkdir [file join $dir work]
set wrapper [file join $dir work check_wrapper.v]
set file [open $wrapper w]
set buses [dict create]
set bits [dict create]
dict for {name direction} $netlist_ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict set buses $bus $direction
        dict lappend bits $bus $bit
    } else {
        dict set buses $name $direction
    }
}
puts $file "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name direction} $buses {
    set range ""
    if {[dict exists $bits $name]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $file "  $direction $range$name;"
}
set connections [lmap name [dict keys $buses] { string cat ".$name" "($name)" }]
puts $file "  $top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design ${top}_wrapper
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
dict for {name direction} $netlist_ports {
    set clock [port_clock $name]
    if {$clock ni {clk reg_clk}} {
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        fail "wrapper: no port $name"
    } elseif {$direction eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}
set previous ""
foreach corner $corners {
    set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
    puts [format "%s: worst setup slack at the ports %.1f ps" $corner $slack]
    if {$previous ne "" && $slack <= $previous} {
        fail "$corner: no more slack than the corner before it ([format %.1f $previous] ps), so the models share a corner"
    }
    set previous $slack
}

finish
