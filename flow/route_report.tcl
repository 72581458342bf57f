# Global route: timing on routed estimates
estimate_parasitics -global_routing
puts [format "route: slow corner WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at fast" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast]]
puts [format "route: shift hold WNS %.1f ps at slow, %.1f ps at fast" \
    [worst_slack -min -scene shift_slow] [worst_slack -min -scene shift_fast]]
