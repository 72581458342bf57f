# Second ECO round on the routed database: hold on the paths that the ECO
# made, to the margin that the release's flow repaired to

# Port budgets count from the mean clock arrival, which needs the tree
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_eco_routed.odb 2_eco_routed.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# parasitics of the routed round, as the final step extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Extracted wires reach the timer through a parasitics file
write_spef $::env(RESULTS_DIR)/2_eco_routed.spef
read_spef $::env(RESULTS_DIR)/2_eco_routed.spef

source_env_var_if_exists FASTROUTE_TCL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}

set endpoints {}
set stream [open [file join $::env(RESULTS_DIR) eco_endpoints.txt]]
foreach line [lsort -unique [split [string trim [read $stream]] "\n"]] {
    lappend endpoints $line
}
close $stream

# Each endpoint short of the margin gets delay buffers in front of its pin,
# one round at a time, until every endpoint meets it
set margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12 / [sta::unit_scale time]}]
set added {}
set touched {}
remove_fillers
global_route -start_incremental
for {set round 0} {$round < 8} {incr round} {
    set short {}
    foreach endpoint $endpoints {
        lassign $endpoint name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco repair: no instance $name"
        }
        set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] slack_min]
        if {$slack < $margin} {
            lappend short [list $inst $pin $slack]
        }
    }
    puts "eco repair: round $round, [llength $short] endpoints under $::env(HOLD_SLACK_MARGIN) ps of hold slack"
    if {![llength $short]} {
        break
    }
    foreach entry $short {
        lassign $entry inst pin slack
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set name "eco1_hold_[llength $added]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        set box [$inst getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        lappend touched [$net getName] [$output getName]
        puts [format "eco repair: %s before %s/%s at %.1f ps" $name [$inst getName] $pin \
            [expr {$slack * [sta::unit_scale time] / 1e-12}]]
    }
}
if {[llength $short]} {
    error "eco repair: [llength $short] endpoints still short of the hold margin"
}

# legalize the buffers with every other cell locked
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        $inst setPlacementStatus [dict get $released $name]
    }
}
check_placement -verbose

# incremental routing of the split nets
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco repair: [llength $added] buffers, [llength [lsort -unique $touched]] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_repair_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco repair: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/3_eco_repair.odb
