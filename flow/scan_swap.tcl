# Scan flops in place of plain ones, and scan_en on every clock gate

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en drives no net"
}

# The scan twin has the same drive and threshold (DFFHQNxN to SDFHxN). The
# reset synchronizers' flops have an asynchronous clear and no twin, so they
# stay off the chains.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        return "SDFHx${drive}_$suffix"
    }
    return ""
}

# tied input pins: on a net driven by a tie cell or by nothing
proc is_tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [string match "TIE*" [[[$driver getInst] getMaster] getName]]
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}

set swaps {}
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
        if {![string match "ICG*" [$master getName]]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no $twin_name in the libraries"
    }
    lappend swaps $inst $twin
}

# An exception loses a flop with its old instance and is dropped once it
# names nothing, so every exception that names the flops is taken back here.
# They come again whole from the constraints read after the swap.
set old_flops [get_cells [lmap {inst twin} $swaps {$inst getName}]]
unset_path_exceptions -from $old_flops
unset_path_exceptions -through $old_flops
unset_path_exceptions -to $old_flops

set swapped 0
foreach {inst twin} $swaps {
    set twin_name [$twin getName]
    # The scan twin has more pins, so the cell is made anew on the same nets
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        set iterm [$scan_flop findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan_swap: $twin_name has no pin $pin"
        }
        $iterm connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops now scan flops, [llength $kept] left off the chains"
foreach name $kept {
    puts "scan_swap:   off chain $name"
}

# Inferred clock gates come with SE tied low; scan_en must open them all
set gates 0
set retied 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "ICG*" [$master getName]]} {
        continue
    }
    incr gates
    set enable [$inst findITerm SE]
    if {[is_tied $enable]} {
        set old [$enable getNet]
        $enable disconnect
        $enable connect $scan_enable
        incr retied
    }
}

# tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match "TIE*" [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}
puts "scan_swap: $gates clock gates, $retied of them moved from a tie to scan_en"

# every exception again, on the new flops
read_sdc $::env(FLOW_SDC)
