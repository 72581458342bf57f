# Mirrors one backward window macro, MX where the floorplan places it R180

# FAULT_DB comes from turn_macro.sh, and the database is written in place
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set inst [$block findInst u_bwin_p0_even.u_macro]
if {$inst eq "NULL"} {
    puts "fault: no instance u_bwin_p0_even.u_macro in $::env(FAULT_DB)"
    exit 1
}

# Same footprint, pins on the other side. The macro is locked, so it is
# unlocked for the turn and locked again.
set box [$inst getBBox]
set left [$box xMin]
set bottom [$box yMin]
set before [$inst getOrient]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $left $bottom
$inst setPlacementStatus $status
puts "fault: [$inst getName] turned from $before to [$inst getOrient] in $::env(FAULT_DB)"
write_db $::env(FAULT_DB)
