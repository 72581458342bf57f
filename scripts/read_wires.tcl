# Read wires of the window macros on a routed database: for each macro, its
# longest read net (routed length) and its farthest read load (Manhattan
# distance from the macro's pin)

read_db $::env(READ_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set found 0
set worst_length 0.0
set worst_reach 0.0

foreach inst [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_[fb]win_p[01]_(even|odd)\.} [$inst getName]]} continue
    set inst
}]] {
    set longest 0.0
    set reach 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "read_wires: [$net getName] has no routed wire"
        }
        incr nets
        set longest [expr {max($longest, [$wire getLength] / $dbu)}]
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            error "read_wires: no place for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} {
                continue
            }
            lassign [$load getAvgXY] ok load_x load_y
            if {$ok} {
                set reach [expr {max($reach, (abs($load_x - $x) + abs($load_y - $y)) / $dbu)}]
            }
        }
    }
    if {!$nets} {
        error "read_wires: [$inst getName] drives no net"
    }
    puts [format "read_wires: %-24s %3d nets, longest %6.1f um routed, farthest load %6.1f um" [$inst getName] $nets $longest $reach]
    set worst_length [expr {max($worst_length, $longest)}]
    set worst_reach [expr {max($worst_reach, $reach)}]
    incr found
}
if {$found != 8} {
    error "read_wires: found $found window macros, not 8"
}
puts [format "FIGURE read_wire_longest_um %.1f" $worst_length]
puts [format "FIGURE read_load_farthest_um %.1f" $worst_reach]
