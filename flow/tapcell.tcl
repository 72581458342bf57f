# Rows around the macros, then taps and end caps

set tap_master $::env(TAP_CELL_NAME)
tapcell \
    -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Every row piece must hold a tap, narrow ones beside the macros included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lappend taps [$inst getBBox]
    }
}
set untapped 0
set narrow 0
foreach row $rows {
    set box [$row getBBox]
    if {[$box dx] < 14 * $dbu} {
        incr narrow
    }
    set found 0
    foreach tap $taps {
        if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        incr untapped
        puts "tapcell: row [$row getName] at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) has no tap"
    }
}
puts "tapcell: [llength $rows] rows, $narrow under 14 um, [llength $taps] taps"
if {$untapped} {
    error "tapcell: $untapped rows have no tap"
}
