# CLOCK TREE
# SLVT buffers keep the insertion inside its budget, and equal levels keep the skew inside its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
export PRE_CTS_TCL = $(AESC_ROOT)/flow/common/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(AESC_ROOT)/flow/common/pre_grt.tcl
# The macros' gates hang two stages above the leaf buffers' outputs, which puts them within 10 ps of the flops.
export MACRO_GATE_LEVEL = 2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AESC_ROOT)/flow/aesc_lane/clock.tcl
export AESC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Lane signals stop at M5 and M6 carries only the supply straps, so the top can cross the lanes on M6 and
# reach the M7 tracks over them. Placement estimated congestion with M6 included.
export MAX_ROUTING_LAYER = M5
