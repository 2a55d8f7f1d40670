source $::env(AESC_ROOT)/flow/common/macro_gates.tcl
if {$::env(LANE_BRANCH_TOLERANCE) ne ""} {
  source $::env(AESC_ROOT)/flow/aesc_lane/clock_branches.tcl
}

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that at_mean_arrival names a register near the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(AESC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
