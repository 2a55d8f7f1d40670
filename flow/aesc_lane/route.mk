# CLOCK TREE
# SLVT buffers keep the insertion inside its budget (doc/plan.rst, "Clocking").
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = $(AESC_ROOT)/flow/common/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(AESC_ROOT)/flow/common/pre_grt.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AESC_ROOT)/flow/aesc_lane/clock.tcl
export AESC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
