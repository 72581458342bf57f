# Hand-off views of the final block, one step a session

# VIEWS_STEP, VIEWS_CORNER, VIEWS_LIBS, VIEWS_DB, VIEWS_SDC, VIEWS_SPEF and
# VIEWS_DIR come from make
set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)

# one corner only
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]

# Port budgets count from the mean clock arrival, which needs the tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

switch $step {
    abstract {
        write_abstract_lef -bloat_occupied_layers [file join $out $top.lef]
        write_sdc [file join $out ${top}_func.sdc]
    }
    shift {
        write_sdc [file join $out ${top}_shift.sdc]
    }
    model {
        read_spef -corner $corner $::env(VIEWS_SPEF)

        # clock arrival at the registers, as sign-off measures it
        set report [open [file join $out reports clocks_$corner.txt] w]
        foreach clock {clk reg_clk} {
            puts $report [format "%-8s %s mean arrival %.1f ps" $clock $corner [mean_clock_arrival $clock]]
        }
        close $report
        report_clock_latency -digits 1 > [file join $out reports clock_latency_$corner.txt]

        write_timing_model -corner $corner -library_name ${top}_$corner [file join $out ${top}_$corner.lib]
    }
    default {
        error "views: unknown step $step"
    }
}
