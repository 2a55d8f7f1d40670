# CLOCK TREE
# The trunk, the H-tree and the row taps are built by script. The tree builder only makes the trees of the
# top's own registers: those on clk, below clk_top (the south strip) and clk_top_r0 to clk_top_r3 (the spine
# and channels, by lane row), and those on reg_clk.
export PRE_CTS_TCL = $(AESC_ROOT)/flow/aesc_top/clock_trunk.tcl
# With 1, the south strip's tree (clk_top) is fed from the H-tree root by a branch of trunk buffers down the
# spine, in place of a chain of pads at the foot of the spine (clock_trunk.tcl; review rows C11 to C13).
export TOP_SOUTH_BRANCH ?= 1
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 -repair_clock_nets \
  -clk_nets {clk_top clk_top_r0 clk_top_r1 clk_top_r2 clk_top_r3 reg_clk} \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
export LANE_TIMING_VIEW = $(LANE_VIEWS)/aesc_lane_ss.lib
export PRE_GLOBAL_ROUTE_TCL = $(AESC_ROOT)/flow/common/pre_grt.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AESC_ROOT)/flow/aesc_top/clock.tcl
# With 1, a register that the tree builder hangs on a branch net moves to the nearest leaf net of its tree
# (clock_leaves.tcl, run pair-1). At 0 they stay where the tree builder hung them.
export TOP_BRANCH_REGISTERS ?= 1
# The ECO stage aligns the top's register trees again on the extracted routed level.
export ECO_CLOCK_ALIGN_TCL = $(AESC_ROOT)/flow/aesc_top/clock_align.tcl
export AESC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
export PRE_FINAL_REPORT_TCL = $(AESC_ROOT)/flow/common/pre_final_report.tcl

# GDS
# The lanes' layout is the routed lane's, merged into the top.
export ADDITIONAL_GDS = $(LANE_VIEWS)/../final.gds
export GDS_ALLOW_EMPTY = fake.*
