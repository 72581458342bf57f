# Third ECO round on the routed and repaired database: hold that the ECO's
# wiring took from released paths
#
# The ECO's new wires, and released wires that the router moved beside them,
# raise the extracted capacitance of clock nets that the ECO did not change
# (clknet_0__014014_ +0.16 fF, 0.11 fF of it to eco1_net_6). Released flops
# then see their clock a fraction of a picosecond later, and the worst
# internal hold at the fast corner fell from release 1.0's 13.75 ps to
# 13.60 ps, with 1.0's netlist and clock tree unchanged on that path. Each
# register input under 1.0's figure (ECO_HOLD_FLOOR_PS) gets one delay
# buffer, placed and routed with every other cell locked; the round fails
# unless every register input meets the floor afterwards.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_eco_repair.odb 2_eco_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source_env_var_if_exists FASTROUTE_TCL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set floor [expr {$::env(ECO_HOLD_FLOOR_PS) * 1e-12 / [sta::unit_scale time]}]
proc ps {value} {
    format %.2f [expr {$value * [sta::unit_scale time] / 1e-12}]
}

set report [open [file join $::env(REPORTS_DIR) eco_floor.txt] w]
proc note {text} {
    puts $::report $text
    flush $::report
    puts "eco floor: $text"
}

# Parasitics of the database as it stands, read into every corner: the fast
# corner would otherwise keep estimated wires
define_process_corner -ext_model_index 0 X
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) $name]
    write_spef $spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
}

# register and memory inputs under the floor, with their slack
proc floor_ends {} {
    set block [ord::get_db_block]
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $::floor -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[$block findBTerm $start] ne "NULL" || [$block findBTerm $end] ne "NULL"} {
            continue
        }
        set split [string last / $end]
        set inst [$block findInst [string range $end 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "eco floor: no instance for $end"
        }
        lappend ends [list $inst [string range $end [expr {$split + 1}] end] [get_property $path slack]]
    }
    return $ends
}

proc worst_internal {label} {
    set block [ord::get_db_block]
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[$block findBTerm $start] ne "NULL" || [$block findBTerm $end] ne "NULL"} {
            continue
        }
        note "$label: worst internal hold [ps [get_property $path slack]] ps, $start to $end"
        return
    }
    error "eco floor: no internal hold path"
}

extract 3_eco_repair.spef
worst_internal before
set ends [floor_ends]
note "before: [llength $ends] register inputs under $::env(ECO_HOLD_FLOOR_PS) ps of hold slack"

# one delay buffer in front of each
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}
set added {}
set touched {}
remove_fillers
global_route -start_incremental
foreach entry $ends {
    lassign $entry inst pin slack
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set name "eco1_floor_[llength $added]"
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
    note "$name before [$inst getName]/$pin at [ps $slack] ps"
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
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "[llength $added] buffers, [llength [lsort -unique $touched]] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_floor_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_floor_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco floor: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_floor_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the round holds only if every register input now meets the floor
extract 6_1_fill.spef
worst_internal after
set left [floor_ends]
note "after: [llength $left] register inputs under $::env(ECO_HOLD_FLOOR_PS) ps of hold slack"
close $report
if {[llength $left]} {
    error "eco floor: [llength $left] register inputs still under the floor"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
