# CLOCK TREE
# SLVT buffers keep the insertion inside its budget, and equal levels keep the skew inside its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
export PRE_CTS_TCL = $(AESC_ROOT)/flow/common/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(AESC_ROOT)/flow/common/pre_grt.tcl
# The macros' gates hang two stages above the leaf buffers' outputs, which puts them within 10 ps of the flops.
export MACRO_GATE_LEVEL = 2
# With a tolerance in ps, branches two stages above the leaves whose sinks' mean arrival lies more than
# that before the latest branch's get pad buffers (clock_branches.tcl, run lanebr-2). Left empty, the tree
# is built without them.
export LANE_BRANCH_TOLERANCE ?= 6
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AESC_ROOT)/flow/aesc_lane/clock.tcl
export AESC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Lane signals use M6 except over the 35 um next to the spine, which the abstract leaves open to the top's
# crossings (doc/plan.rst, "Spine tracks"). With M6 closed everywhere, the lane's detailed route stalled at
# 15,000 violations.
export MAX_ROUTING_LAYER = M6
export TOP_M6_STRIP = 35.0
# The placed lane's global route used half of M2 and M3 and a quarter or less of M4 to M6 at the flow's flat
# 0.25 (run place-6); the pin-access layers keep more of their tracks for the detailed router.
export GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15
