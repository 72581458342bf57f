# Grid checks and the bump feed points for sign-off

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [file join $::env(REPORTS_DIR) grid_$net.rpt]
}

# Bumps on a 50 um checkerboard, VDD and VSS alternating: a row through the
# core centre and one 50 um to each side, which lie over the window rows.
# Each bump feeds the M9 straps of its net under its 16 um pad, at points
# every 3.2 um along each strap across the pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set pitch 50.0
set pad 16.0

set middle [expr {($bottom + $top) / 2.0}]
set rows [list [expr {$middle - $pitch}] $middle [expr {$middle + $pitch}]]
set step 3.2

# As many columns as fit with their pads inside the core, centred on it
set columns {}
set centre [expr {($left + $right) / 2.0}]
set count [expr {int(floor(($right - $left - $pad) / $pitch)) + 1}]
for {set column 0} {$column < $count} {incr column} {
    lappend columns [expr {$centre + ($column - ($count - 1) / 2.0) * $pitch}]
}

# M9 strap centres of each net
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps($net) [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
}

set points(VDD) {}
set points(VSS) {}
set row_index 0
foreach y $rows {
    set column_index 0
    foreach x $columns {
        set net [expr {($row_index + $column_index) % 2 ? "VSS" : "VDD"}]
        set found 0
        foreach strap $straps($net) {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $pad / 2.0} {
                continue
            }
            for {set offset [expr {($step - $pad) / 2.0}]} {$offset < $pad / 2.0} {set offset [expr {$offset + $step}]} {
                set point_y [expr {$y + $offset}]
                if {$point_y >= $low && $point_y <= $high} {
                    lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    incr found
                }
            }
        }
        if {!$found} {
            error "pdn: the $net bump at ($x, $y) has no M9 strap under it"
        }
        incr column_index
    }
    incr row_index
}

set out [open [file join $::env(RESULTS_DIR) power_sources.toml] w]
puts $out "# Bump feed points on the M9 straps, for the \[power\] table of sign-off"
foreach net {VDD VSS} {
    puts $out "sources.$net = \[[join $points($net) {, }]\]"
}
close $out
puts "pdn: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points under [expr {[llength $rows] * [llength $columns]}] bumps"
