# After the floorplan: scan flops as in 1.0, then the result queue held
# beside its pins

source [file join [file dirname [info script]] scan_swap.tcl]

# The result queue sits next to its pins on the east edge. Placed freely it
# lands beside the ranker on the west side, and at 833.3 ps res_ready and
# res_data can't cross the die within their port budgets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set region [odb::dbRegion_create $block res_out_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int(($right - 24.0) * $dbu)}] [expr {int(($bottom + 20.0) * $dbu)}] \
    [expr {int($right * $dbu)}] [expr {int(($bottom + 64.0) * $dbu)}]
set group [odb::dbGroup_create $region res_out_group]
set members 0
foreach inst [$block getInsts] {
    if {[string match "u_res_out.*" [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "floorplan: no u_res_out cell for the result queue's region"
}
puts "floorplan: $members result queue cells held by the east edge"
