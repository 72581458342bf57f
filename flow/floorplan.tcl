# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set x_scale [expr {($core_right - $core_left) / 216.0}]
set channel 10.0
set back_gap 1.0

# macros by instance name
proc macros_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# place_macro puts the pins on track, which can move a macro up to one M4
# pitch; one against the core edge is moved back inside
proc place {inst x y orientation} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]
    for {set try 0} {$try < 3} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $step}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + $step}]
        } elseif {[$box xMax] > [$core xMax]} {
            set x [expr {$x - $step}]
        } elseif {[$box xMin] < [$core xMin]} {
            set x [expr {$x + $step}]
        } else {
            return
        }
    }
    error "floorplan: [$inst getName] does not fit inside the core at ($x, $y)"
}

# Window rows, forward on the north edge and backward mirrored on the south,
# so that both pipes read within 60 um. Positions are those of the planned
# 216 x 144 um core scaled to the real one; channels are not scaled.
set window_start [expr {$core_left + 30.0 * $x_scale}]
foreach {direction row} {f north b south} {
    set windows [macros_matching "^u_${direction}win_p\[01\]_(even|odd)\\."]
    if {[llength $windows] != 4} {
        error "floorplan: expected 4 ${direction}win macros, found [llength $windows]"
    }
    foreach inst $windows {
        regexp {_p([01])_(even|odd)\.} [$inst getName] -> polarity bank
        lassign [size_of $inst] width height
        # p0 even, p0 odd, p1 even, p1 odd: even banks mirrored so each pair
        # faces its channel. The pairs stand back to back, one micron apart,
        # since abutting obstructions break the spacing rules of M1 to M4.
        set x [expr {$window_start + $polarity * (2 * $width + $channel + $back_gap)}]
        if {$bank eq "odd"} {
            set x [expr {$x + $width + $channel}]
        }
        if {$row eq "north"} {
            set y [expr {$core_top - $height}]
            set orientation [expr {$bank eq "even" ? "MY" : "R0"}]
        } else {
            set y $core_bottom
            set orientation [expr {$bank eq "even" ? "R180" : "MX"}]
        }
        place $inst $x $y $orientation
    }
}

# anchors: u_anchor_0 against the east edge, u_anchor_1 mirrored west of it
set anchors [macros_matching {^u_anchor_[01]\.}]
if {[llength $anchors] != 2} {
    error "floorplan: expected 2 anchor macros, found [llength $anchors]"
}
foreach inst $anchors {
    regexp {^u_anchor_([01])\.} [$inst getName] -> index
    lassign [size_of $inst] width height
    set y [expr {$core_top - $height}]
    if {$index == 0} {
        place $inst [expr {$core_right - $width}] $y R0
    } else {
        place $inst [expr {$core_right - 2 * $width - $channel}] $y MY
    }
}

# source buffer under the scorer, pins west towards the pipes' outputs
set sources [macros_matching {^u_src\.}]
if {[llength $sources] != 1} {
    error "floorplan: expected 1 source macro, found [llength $sources]"
}
place [lindex $sources 0] [expr {$core_left + 150.0 * $x_scale}] $core_bottom R0

# Every macro must be placed by now
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "floorplan: macro [$inst getName] has no place"
    }
}

# Keep-outs: a hard blockage one micron around each macro
set halo 1.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $margin)}] \
        [expr {max([$core yMin], [$box yMin] - $margin)}] \
        [expr {min([$core xMax], [$box xMax] + $margin)}] \
        [expr {min([$core yMax], [$box yMax] + $margin)}]]
}
