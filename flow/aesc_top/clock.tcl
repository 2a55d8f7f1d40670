# LANE SINK ALIGNMENT
# Each of the top's register trees is padded at its root to the lanes' mean sink arrival (clock_align.tcl).
source $::env(AESC_ROOT)/flow/aesc_top/clock_align.tcl
if {$::env(TOP_BRANCH_REGISTERS) eq "1"} {
  source $::env(AESC_ROOT)/flow/aesc_top/clock_leaves.tcl
  puts "clock_leaves: [move_branch_registers] registers moved to leaf nets"
}
set ::clock_tree_built 1
read_sdc $::env(AESC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
align_top_trees {estimate_parasitics -placement}
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that at_mean_arrival names a register near the mean clock arrival.
read_sdc $::env(AESC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
