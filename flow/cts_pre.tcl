# Clock tree settings

# Clock wires go on M5, whose resistance is well under the platform's mean
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root gates beside the clock entry: the top's gates (u_cg_*) are stacked in
# a column just inside the core, centred on the clk pin
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set root_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]] && [regexp {^u_cg_[a-z]+\.} [$inst getName]]} {
        lappend root_gates $inst
    }
}
set x [expr {[$core xMin] + 2 * $dbu}]
set row [expr {-[llength $root_gates] / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    set y [expr {(($pin_y - [$core yMin]) / $row_height + $row) * $row_height + [$core yMin]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr row
}
puts "cts: [llength $root_gates] root gates placed beside the clk pin"
