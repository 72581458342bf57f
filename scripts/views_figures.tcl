# Integration figures of the final block, one step a session

# FIGURES_STEP (layout or timing), FIGURES_OUT and the VIEWS_ variables come
# from make; a timing step also has FIGURES_CORNER and FIGURES_MODE
set step $::env(FIGURES_STEP)
set views $::env(VIEWS_DIR)
set lines {}

proc figure {name value} {
    lappend ::lines [format "%-34s %s" $name $value]
}

proc section {title} {
    lappend ::lines "" "# $title"
}

proc read_text {path} {
    if {![file isfile $path]} {
        error "figures: no file $path"
    }
    set file [open $path r]
    set text [read $file]
    close $file
    return $text
}

proc um {value} {
    format %.3f $value
}

proc ps {value} {
    format %.1f $value
}

# Port names as buses with bit ranges, in the order first seen
proc port_groups {names} {
    set order {}
    set bits [dict create]
    foreach name $names {
        set bus $name
        set bit ""
        regexp {^(.*)\[(\d+)\]$} $name -> bus bit
        if {![dict exists $bits $bus]} {
            lappend order $bus
            dict set bits $bus {}
        }
        if {$bit ne ""} {
            dict lappend bits $bus $bit
        }
    }
    set groups {}
    foreach bus $order {
        set list [lsort -integer -decreasing [dict get $bits $bus]]
        if {![llength $list]} {
            lappend groups $bus
            continue
        }
        set high [lindex $list 0]
        set low $high
        foreach bit [lrange $list 1 end] {
            if {$bit == $low - 1} {
                set low $bit
                continue
            }
            lappend groups [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
            set high $bit
            set low $bit
        }
        lappend groups [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
    }
    return [join $groups " "]
}

# Lines of a LEF block, from its first line to its end line
proc lef_block {lef first last} {
    set start [regexp -inline -indices -line "^\\s*$first\\s*$" $lef]
    if {![llength $start]} {
        error "figures: the abstract has no '$first'"
    }
    set from [lindex $start 0 1]
    set end [regexp -inline -indices -line -start $from "^\\s*$last\\s*$" $lef]
    if {![llength $end]} {
        error "figures: the abstract's '$first' has no '$last'"
    }
    string range $lef $from [lindex $end 0 0]
}

# Gaps between sorted values with their counts, the most frequent first
proc pitches {values} {
    set gaps [dict create]
    foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
        dict incr gaps [format %.3f [expr {$b - $a}]]
    }
    lsort -integer -decreasing -stride 2 -index 1 [lsort -real -stride 2 -index 0 $gaps]
}

# Flops or scan outputs that a net reaches through buffers and inverters. A
# hop across the die can take ten of them, so the search goes 16 deep.
proc scan_next {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $found]} {
            return $found
        }
        set nets $next
    }
    return $found
}

if {$step eq "layout"} {
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]
    set top [$block getName]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    lassign [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
        [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] die_left die_bottom die_right die_top

    # outline
    section "outline and cells, final database"
    set width [expr {$die_right - $die_left}]
    set height [expr {$die_top - $die_bottom}]
    figure "die" "[um $width] x [um $height] um, [format %.1f [expr {$width * $height}]] um2"
    set core_width [expr {[$core dx] / $dbu}]
    set core_height [expr {[$core dy] / $dbu}]
    set margins [lsort -unique [list [um [expr {[$core xMin] / $dbu - $die_left}]] \
        [um [expr {$die_right - [$core xMax] / $dbu}]] [um [expr {[$core yMin] / $dbu - $die_bottom}]] \
        [um [expr {$die_top - [$core yMax] / $dbu}]]]]
    figure "core" "[um $core_width] x [um $core_height] um, [format %.1f [expr {$core_width * $core_height}]] um2, [join $margins { to }] um inside the die"
    set row_ys {}
    foreach row [$block getRows] {
        lappend row_ys [lindex [$row getOrigin] 1]
        set site [$row getSite]
    }
    if {![llength $row_ys]} {
        error "figures: no rows"
    }
    figure "rows" [format "%d rows of %d sites (%s, %s x %s um)" [llength [lsort -unique $row_ys]] \
        [expr {int(round([$core dx] / double([$site getWidth])))}] [$site getName] \
        [um [expr {[$site getWidth] / $dbu}]] [um [expr {[$site getHeight] / $dbu}]]]

    # instance areas by kind
    set counts [dict create logic 0 macro 0 physical 0]
    set areas [dict create logic 0.0 macro 0.0 physical 0.0]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macro
            lappend macros $inst
        } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                  || [$master isFiller]} {
            set kind physical
        } else {
            set kind logic
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    figure "standard cells" "[dict get $counts logic], [format %.1f [dict get $areas logic]] um2, without taps and fillers"
    figure "taps and fillers" "[dict get $counts physical], [format %.1f [dict get $areas physical]] um2"
    figure "macros" "[dict get $counts macro], [format %.1f [dict get $areas macro]] um2"
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
        set box [$inst getBBox]
        figure "macro [$inst getName]" [format "%s, (%s, %s) to (%s, %s) um, %s" [[$inst getMaster] getName] \
            [um [expr {[$box xMin] / $dbu}]] [um [expr {[$box yMin] / $dbu}]] \
            [um [expr {[$box xMax] / $dbu}]] [um [expr {[$box yMax] / $dbu}]] [$inst getOrient]]
    }

    # signal wiring by layer
    set lengths [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set box [$shape getBox]
            dict incr lengths [[$shape getTechLayer] getName] [expr {max([$box dx], [$box dy])}]
        }
    }
    if {![dict size $lengths]} {
        error "figures: no signal wiring"
    }
    set wiring {}
    foreach layer [lsort -dictionary [dict keys $lengths]] {
        lappend wiring "$layer [format %.1f [expr {[dict get $lengths $layer] / $dbu / 1000.0}]]"
    }
    figure "signal wiring" "[join $wiring {, }] mm"

    # pins by edge and layer
    section "pins, final database and abstract"
    set edges [dict create]
    set signal_pins 0
    set supply_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supply_pins [$bterm getName]
            continue
        }
        incr signal_pins
        set placed 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {[$box xMin] <= [$die xMin]} {
                    set edge west
                    set along $y
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                    set along $y
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                    set along $x
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north
                    set along $x
                } else {
                    error "figures: pin [$bterm getName] lies inside the die"
                }
                dict lappend edges "$edge $layer" [list $along [$bterm getName]]
                incr placed
            }
        }
        if {!$placed} {
            error "figures: pin [$bterm getName] has no shape"
        }
    }
    figure "signal pins" $signal_pins
    foreach edge {west north east south} {
        set found 0
        foreach key [lsort [dict keys $edges "$edge *"]] {
            set pins [lsort -real -index 0 [dict get $edges $key]]
            # runs of one name prefix along the edge, south to north or west to east
            set runs {}
            set previous ""
            foreach pin $pins {
                regexp {^([a-z]+_?)} [lindex $pin 1] -> prefix
                if {$prefix ne $previous} {
                    lappend runs [list $prefix 0]
                    set previous $prefix
                }
                lset runs end 1 [expr {[lindex $runs end 1] + 1}]
            }
            set axis [expr {$edge in {west east} ? "y" : "x"}]
            figure "pins $key" [format "%d, %s %s to %s um: %s" [llength $pins] $axis \
                [um [lindex $pins 0 0]] [um [lindex $pins end 0]] \
                [join [lmap run $runs {string cat [lindex $run 0] " (" [lindex $run 1] ")"}] ", "]]
            incr found
        }
        if {!$found} {
            figure "pins $edge" "none"
        }
    }

    # supply pins and obstructions of the abstract
    set lef [read_text [file join $views $top.lef]]
    foreach net [lsort $supply_pins] {
        set body [lef_block $lef "PIN $net" "END $net"]
        set layers [lsort -unique [regexp -all -inline {LAYER\s+\S+} $body]]
        set shapes_count [llength [regexp -all -inline {\mRECT\M} $body]]
        if {!$shapes_count} {
            error "figures: supply pin $net has no shape in $top.lef"
        }
        figure "supply pin $net" "[join [lmap layer $layers {lindex $layer 1}] { }], $shapes_count shapes"
    }
    set body [lef_block $lef OBS END]
    set obstructions [lmap layer [regexp -all -inline {LAYER\s+\S+} $body] {lindex $layer 1}]
    figure "abstract obstructions" [join [lsort -dictionary -unique $obstructions] " "]

    # straps of each grid layer, top first
    section "supply grid, final database"
    set straps [dict create]
    set macro_boxes [lmap inst $macros {$inst getBBox}]
    foreach net_name [lsort $supply_pins] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getWireShapeType] ni {STRIPE FOLLOWPIN RING}} {
                    continue
                }
                set layer [[$wire getTechLayer] getName]
                if {[$wire getDX] >= [$wire getDY]} {
                    set strap [list horizontal [$wire getDY] [expr {([$wire yMin] + [$wire yMax]) / 2.0}] [$wire xMin] [$wire xMax]]
                } else {
                    set strap [list vertical [$wire getDX] [expr {([$wire xMin] + [$wire xMax]) / 2.0}] [$wire yMin] [$wire yMax]]
                }
                # the macros' own grid, within a micron of a macro
                set margin [expr {round($dbu)}]
                foreach box $macro_boxes {
                    if {[$wire xMin] >= [$box xMin] - $margin && [$wire xMax] <= [$box xMax] + $margin
                        && [$wire yMin] >= [$box yMin] - $margin && [$wire yMax] <= [$box yMax] + $margin} {
                        append layer " over macros"
                        break
                    }
                }
                dict lappend straps $layer $net_name $strap
            }
        }
    }
    if {![dict size $straps]} {
        error "figures: no supply straps"
    }
    set grid_top ""
    foreach layer [lsort -dictionary -decreasing [dict keys $straps]] {
        if {$grid_top eq ""} {
            set grid_top $layer
        }
        set by_net [dict create]
        foreach {net_name strap} [dict get $straps $layer] {
            dict lappend by_net $net_name $strap
        }
        foreach net_name [lsort [dict keys $by_net]] {
            set list [dict get $by_net $net_name]
            set directions [lsort -unique [lmap strap $list {lindex $strap 0}]]
            set widths [lsort -unique -real [lmap strap $list {um [expr {[lindex $strap 1] / $dbu}]}]]
            set centres [lsort -unique -real [lmap strap $list {expr {[lindex $strap 2] / $dbu}}]]
            set low [tcl::mathfunc::min {*}[lmap strap $list {lindex $strap 3}]]
            set high [tcl::mathfunc::max {*}[lmap strap $list {lindex $strap 4}]]
            set across [expr {$directions eq "vertical" ? "x" : "y"}]
            set along [expr {$directions eq "vertical" ? "y" : "x"}]
            set steps [pitches $centres]
            if {[llength $steps] == 2} {
                set pitch "pitch [lindex $steps 0] um"
            } elseif {[string match "* over macros" $layer]} {
                set pitch "pitch [lindex $steps 0] um within a macro"
            } elseif {[llength $steps]} {
                set pitch "pitches [join [lmap {gap count} $steps {string cat $gap " (" $count ")"}] {, }] um"
            } else {
                set pitch "one strap"
            }
            figure "grid $layer $net_name" [format "%s, %s um wide, %d straps at %s %s to %s um, %s, %s %s to %s um" \
                [join $directions /] [join $widths /] [llength $centres] $across [um [lindex $centres 0]] \
                [um [lindex $centres end]] $pitch $along [um [expr {$low / $dbu}]] [um [expr {$high / $dbu}]]]
        }
    }

    # bump feed points, grouped into rows and into the straps under each bump
    section "bump feed points, power_sources.toml"
    set sources [read_text [file join $views power_sources.toml]]
    set bump_rows [dict create]
    foreach net_name [lsort $supply_pins] {
        if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\\s*$" $sources -> list]} {
            error "figures: power_sources.toml has no sources for $net_name"
        }
        set points [regexp -all -inline {\[\s*"(\w+)",\s*([-\d.]+),\s*([-\d.]+)\s*\]} $list]
        if {![llength $points]} {
            error "figures: power_sources.toml lists no point for $net_name"
        }
        set net_straps [lmap {name strap} [dict get $straps $grid_top] {
            if {$name ne $net_name} continue
            set strap
        }]
        set by_y [dict create]
        foreach {whole layer x y} $points {
            if {$layer ne $grid_top} {
                error "figures: $net_name feed point ($x, $y) is on $layer, not $grid_top"
            }
            set on_strap 0
            foreach strap $net_straps {
                lassign $strap direction strap_width centre low high
                if {abs($centre / $dbu - $x) < 0.001 && $y * $dbu >= $low && $y * $dbu <= $high} {
                    set on_strap 1
                    break
                }
            }
            if {!$on_strap} {
                error "figures: $net_name feed point ($x, $y) lies on no $grid_top strap of $net_name"
            }
            dict lappend by_y $y $x
        }
        set ys [lsort -real [dict keys $by_y]]
        # rows: feed points closer than 10 um in y belong to one bump row
        set row_ys {}
        foreach y $ys {
            if {[llength $row_ys] && $y - [lindex $row_ys end end] < 10.0} {
                lset row_ys end end+1 $y
            } else {
                lappend row_ys [list $y]
            }
        }
        set bumps 0
        foreach row $row_ys {
            set centre [format %.3f [expr {([lindex $row 0] + [lindex $row end]) / 2.0}]]
            set xs [lsort -real -unique [concat {*}[lmap y $row {dict get $by_y $y}]]]
            # straps closer than 20 um in x lie under one bump
            set groups {}
            foreach x $xs {
                if {[llength $groups] && $x - [lindex $groups end end] < 20.0} {
                    lset groups end end+1 $x
                } else {
                    lappend groups [list $x]
                }
            }
            foreach group $groups {
                dict lappend bump_rows $centre [list [lindex $group 0] $net_name $group]
                incr bumps
            }
        }
        figure "feed points $net_name" [format "%d under %d bumps on %s, every %s um along a strap over %s um" \
            [expr {[llength $points] / 4}] $bumps $grid_top [join [dict keys [pitches [lindex $row_ys 0]]] /] \
            [format %.1f [expr {[lindex $row_ys 0 end] - [lindex $row_ys 0 0]}]]]
    }
    set row_centres [lsort -real [dict keys $bump_rows]]
    figure "bump rows" "[llength $row_centres], y [join $row_centres {, }] um, pitch [join [dict keys [pitches $row_centres]] /] um"
    foreach centre $row_centres {
        set bumps [lmap bump [lsort -real -index 0 [dict get $bump_rows $centre]] {
            string cat [lindex $bump 1] " x " [join [lmap x [lindex $bump 2] {format %.2f $x}] /]
        }]
        figure "bump row y $centre" [join $bumps ", "]
    }

    # scan chains, from each scan_in through buffers and inverters
    section "scan chains, final database"
    set lengths {}
    set chained 0
    foreach bterm [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        set net [$bterm getNet]
        set flops 0
        while 1 {
            set found [scan_next $net]
            if {[llength $found] != 1} {
                error "figures: scan chain $chain is ambiguous or broken after $flops flops: $found"
            }
            lassign [lindex $found 0] kind object
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    error "figures: scan chain $chain ends at $object"
                }
                break
            }
            incr flops
            set net ""
            foreach iterm [$object getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "" || $net eq "NULL" || $flops > 100000} {
                error "figures: scan chain $chain stops at [$object getName]"
            }
        }
        lappend lengths $flops
        incr chained $flops
    }
    if {![llength $lengths]} {
        error "figures: no scan_in port"
    }
    set sorted [lsort -integer $lengths]
    figure "scan chains" "[llength $lengths], [lindex $sorted 0] to [lindex $sorted end] flops, $chained in all"

    # timing models: area, clock tree, resets, ports without arcs
    section "timing models, [join [lmap corner $::env(VIEWS_CORNERS) {string cat $top _ $corner .lib}] {, }]"
    foreach corner $::env(VIEWS_CORNERS) {
        set area ""
        set pin ""
        set kind ""
        set arcs [dict create]
        set first [dict create]
        foreach line [split [read_text [file join $views ${top}_$corner.lib]] "\n"] {
            if {$area eq "" && [regexp {^\s*area\s*:\s*([-\d.]+)} $line -> value]} {
                set area $value
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
                dict set arcs $pin {}
                set kind ""
            } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*"?(\w+)"?} $line -> kind]} {
                dict lappend arcs $pin $kind
            } elseif {$kind ne "" && [regexp {values\s*\(\s*"\s*([-\d.eE+]+)} $line -> value]} {
                if {![dict exists $first "$pin $kind"]} {
                    dict set first "$pin $kind" $value
                }
            }
        }
        if {$area eq ""} {
            error "figures: ${top}_$corner.lib has no area"
        }
        figure "model area $corner" "$area um2"
        foreach clock {clk reg_clk} {
            foreach kind {min_clock_tree_path max_clock_tree_path minimum_period} {
                if {![dict exists $first "$clock $kind"]} {
                    error "figures: ${top}_$corner.lib has no $kind on $clock"
                }
            }
            figure "model $clock $corner" [format "clock tree %s to %s ps, minimum period %s ps" \
                [ps [dict get $first "$clock min_clock_tree_path"]] [ps [dict get $first "$clock max_clock_tree_path"]] \
                [ps [dict get $first "$clock minimum_period"]]]
        }
        foreach reset {rst_n reg_rst_n} {
            set checks {}
            foreach kind {setup_rising hold_rising} {
                if {![dict exists $first "$reset $kind"]} {
                    error "figures: ${top}_$corner.lib has no $kind on $reset"
                }
                lappend checks "[lindex [split $kind _] 0] [ps [dict get $first "$reset $kind"]] ps"
            }
            figure "model $reset $corner" [join $checks ", "]
        }
        set bare {}
        dict for {pin kinds} $arcs {
            if {![llength $kinds]} {
                lappend bare $pin
            }
        }
        figure "model ports without arcs $corner" [port_groups [lsort -dictionary $bare]]
    }
    lappend lines "  (model values are the first table entry, at the smallest slews)"

    # constraints as written among the views
    foreach mode {func shift} {
        section "constraints, ${top}_$mode.sdc"
        set sdc [read_text [file join $views ${top}_$mode.sdc]]
        set clocks [regexp -all -inline -line {^create_clock -name (\S+) -period ([\d.]+)} $sdc]
        if {![llength $clocks]} {
            error "figures: ${top}_$mode.sdc has no clock"
        }
        figure "clocks" [join [lmap {whole name period} $clocks {string cat $name " " [ps $period] " ps"}] ", "]
        set held [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]} $sdc]
        figure "held ports" [join [lmap {whole value port} $held {string cat $port " " $value}] ", "]
        set derates [regexp -all -inline -line {^set_timing_derate (.*)$} $sdc]
        figure "derates" [join [lsort -unique [lmap {whole args} $derates {
            regsub -all {\[get_lib_cells \{[^/]+/([^\}]+)\}\]} $args {\1}
        }]] "; "]
        set drivers [regexp -all -inline -line {^set_driving_cell -lib_cell (\S+) -pin \{\S+\}} $sdc]
        set loads [regexp -all -inline -line {^set_load -pin_load ([\d.]+) \[get_ports} $sdc]
        if {[llength $drivers] / 2 != [regexp -all -line {^set_driving_cell } $sdc]
            || [llength $loads] / 2 != [regexp -all -line {^set_load } $sdc]} {
            error "figures: ${top}_$mode.sdc has a driving cell or load line of another form"
        }
        set cells [lsort -unique [lmap {whole cell} $drivers {set cell}]]
        set values [lsort -unique [lmap {whole value} $loads {format %.1f $value}]]
        figure "driving cell" "[join $cells /] on [expr {[llength $drivers] / 2}] inputs"
        figure "load" "[join $values /] fF on [expr {[llength $loads] / 2}] outputs"
        set bounds [regexp -all -inline -line {^set_max_delay ([\d.]+)} $sdc]
        if {[llength $bounds]} {
            figure "max delays" "[expr {[llength $bounds] / 2}], [join [lsort -unique [lmap {whole value} $bounds {ps $value}]] {, }] ps"
        }

        # port budgets, grouped by clock and delay
        set budgets [dict create]
        set parsed 0
        foreach {whole command value clock side port} [regexp -all -inline -line \
            {^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $sdc] {
            dict set budgets $command $port $clock $side $value
            incr parsed
        }
        if {!$parsed || $parsed != [regexp -all -line {^set_(input|output)_delay } $sdc]} {
            error "figures: ${top}_$mode.sdc has port delays of another form"
        }
        foreach command {input output} {
            set groups [dict create]
            dict for {port sides} [dict get $budgets $command] {
                dict for {clock values} $sides {
                    if {![dict exists $values max] || ![dict exists $values min]} {
                        error "figures: $port has no -max and -min delay on $clock in ${top}_$mode.sdc"
                    }
                    dict lappend groups [list $clock [dict get $values max] [dict get $values min]] $port
                }
            }
            foreach key [lsort [dict keys $groups]] {
                lassign $key clock max min
                figure "$command delay $clock [ps $max] ps" \
                    "min [ps $min] ps: [port_groups [lsort -dictionary [dict get $groups $key]]]"
            }
        }
    }
} elseif {$step eq "timing"} {
    set corner $::env(FIGURES_CORNER)
    set mode $::env(FIGURES_MODE)

    # one corner only
    define_corners $corner
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty -corner $corner $lib
    }
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]
    set top [$block getName]
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(VIEWS_SPEF)
    if {[sta::unit_scale time] != 1e-12} {
        error "figures: time unit is [sta::unit_scale time] s, not 1 ps"
    }
    section "timing at $corner, $mode mode ([file tail $::env(VIEWS_SDC)], [file tail $::env(VIEWS_SPEF)])"

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [get_cells [$inst getName]]
        }
    }

    # Clock arrival at the rising-edge registers, midway between early and
    # late, as sign-off takes the mean; the macros are listed apart
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        figure "$clock period" "[ps [get_property [get_clocks $clock] period]] ps"
        set midpoints {}
        set early {}
        set late {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set reaching [lmap other [get_property $pin clocks] {get_name $other}]
            if {$clock ni $reaching} {
                continue
            }
            if {[llength $reaching] > 1} {
                error "figures: [get_full_name $pin] has the clocks $reaching"
            }
            set low [get_property $pin arrival_min_rise]
            set high [get_property $pin arrival_max_rise]
            if {$low eq "" || $high eq ""} {
                error "figures: no $clock arrival at [get_full_name $pin]"
            }
            lappend early $low
            lappend late $high
            lappend midpoints [expr {($low + $high) / 2.0}]
        }
        if {![llength $midpoints]} {
            error "figures: $clock reaches no register"
        }
        set mean [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}]
        set signoff_mean [mean_clock_arrival $clock]
        if {abs($mean - $signoff_mean) > 0.05} {
            error "figures: $clock mean arrival [ps $mean] ps differs from sign-off's [ps $signoff_mean] ps"
        }
        figure "$clock register clock pins" "[llength $midpoints], early [ps [tcl::mathfunc::min {*}$early]] to late [ps [tcl::mathfunc::max {*}$late]] ps"
        figure "$clock insertion delay" "mean [ps $mean] ps, [ps [tcl::mathfunc::min {*}$midpoints]] to [ps [tcl::mathfunc::max {*}$midpoints]] ps"
        figure "$clock skew" "[ps [expr {[tcl::mathfunc::max {*}$midpoints] - [tcl::mathfunc::min {*}$midpoints]}]] ps between register clock pins"

        set macro_pins {}
        foreach macro $macros {
            foreach pin [get_pins -of_objects $macro] {
                if {![get_property $pin is_clock]} {
                    continue
                }
                set reaching [lmap other [get_property $pin clocks] {get_name $other}]
                if {$clock ni $reaching} {
                    continue
                }
                if {[llength $reaching] > 1} {
                    error "figures: [get_full_name $pin] has the clocks $reaching"
                }
                set low [get_property $pin arrival_min_rise]
                set high [get_property $pin arrival_max_rise]
                if {$low ne "" && $high ne ""} {
                    lappend macro_pins [list [get_full_name $pin] $low $high]
                }
            }
        }
        if {[llength $macro_pins]} {
            figure "$clock macro clock pins" "[llength $macro_pins], early [ps [tcl::mathfunc::min {*}[lmap pin $macro_pins {lindex $pin 1}]]] to late [ps [tcl::mathfunc::max {*}[lmap pin $macro_pins {lindex $pin 2}]]] ps"
            if {$corner eq "SS"} {
                foreach pin [lsort -index 0 $macro_pins] {
                    figure "  [lindex $pin 0]" "[ps [lindex $pin 1]] to [ps [lindex $pin 2]] ps"
                }
            }
        }
    }

    # Worst slack: setup at the slow corner, hold at the fast one, over
    # every path and between registers and macros only
    if {$corner in {SS FF}} {
        set side [expr {$corner eq "SS" ? "max" : "min"}]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set ends [concat [all_registers] $macros]
        foreach {name options} [list "every path" {} "internal" [list -from $ends -to $ends]] {
            set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$options]
            if {![llength $paths]} {
                error "figures: no $check path ($name)"
            }
            set worst [lindex [lsort -real -index 0 [lmap path $paths {
                list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
            }]] 0]
            figure "worst $check slack, $name" "[ps [lindex $worst 0]] ps, [lindex $worst 1] to [lindex $worst 2]"
        }

        # Reset inputs: a path, or the reason it has none
        set unchecked {
            {func hold rst_n} "bounded by a maximum delay only, with a false path for hold"
        }
        foreach reset {rst_n reg_rst_n} {
            set port [get_ports $reset]
            set held [sta::pin_case_logic_value [sta::get_port_pin $port]]
            set paths [find_timing_paths -from $port -path_delay $side -sort_by_slack -group_path_count 1]
            if {[llength $paths]} {
                set path [lindex $paths 0]
                figure "$reset $check slack" "[ps [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
            } elseif {$held in {0 1}} {
                figure "$reset $check slack" "none, held at $held in this mode"
            } elseif {[dict exists $unchecked [list $mode $check $reset]]} {
                figure "$reset $check slack" "none, [dict get $unchecked [list $mode $check $reset]]"
            } else {
                error "figures: $reset has no $check path in $mode mode and no reason for it"
            }
        }
    }

    # Port budgets refer to one register clock pin each; its arrival
    # against the mean, at the corner that chose it
    if {$corner eq "SS" && $mode eq "func"} {
        set sdc [read_text [file join $::env(VIEWS_DIR) ${top}_func.sdc]]
        set references [dict create]
        foreach {whole clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $sdc] {
            dict set references $pin $clock
        }
        if {![dict size $references]} {
            error "figures: ${top}_func.sdc has no reference pin"
        }
        dict for {pin clock} $references {
            set object [get_pins $pin]
            set arrival [expr {([get_property $object arrival_min_rise] + [get_property $object arrival_max_rise]) / 2.0}]
            set gap [expr {$arrival - [mean_clock_arrival $clock]}]
            figure "port reference $clock" "$pin, [ps $arrival] ps, [format %+.1f $gap] ps from the mean"
        }
    }
} else {
    error "figures: unknown step $step"
}

set file [open $::env(FIGURES_OUT) w]
puts $file [join $lines "\n"]
close $file
