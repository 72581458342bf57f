# Functional and scan shift constraints as two modes, after the tree

# In shift the register port takes clk through its clock select, later than
# the core flops, and only the shift constraints show the hold paths that
# this opens on the chains. Repair then sees both modes at both corners.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]

# commands and written constraints stay with the functional mode
set_mode func
