# The partition budget stage (flow/common/budget_eco.tcl) mends every lane crossing whose top share is within
# BUDGET_MARGIN (ps) of the lane's output budget. The timing view has no sinks, so the lane's mean early
# insertion at SS comes from flat timing: lane pins 348 to 356 ps early, mean sinks 495 to 503 ps (clean-4).
# Repeaters stand at most BUDGET_BUFFER_STEP um apart.
# The lower H-tree branch (clk_h_lower_net) leaves its straight track for M4 jogs over lanes 0 and 2 (182 um
# for 118 in clean-4), and lanes 2 and 3 took their clock 7 ps after the upper rows; routed again on M6 and M7
# it came out the same (run budget-2). It also drives the BUFx16f roots of the trees r0 and r1, for a load of
# 1 fF each. A BUFx4f root of r1, beside lanes 2 and 3's tap, takes their pins 2.4 ps earlier at SS, and two
# of r1's delay pads in LVT keep its tree within 0.5 ps at SS. A smaller root of r0 as well took lanes 0 and 1
# 2 ps earlier but r0's sinks 4 ps earlier at FF, and the top's hold from 12.4 to 9.0 ps (run budget-2).
# The tree alignment brings each top tree's mean arrival to the lane view's mean sink, which lies 15 to 20 ps
# before the flat mean, so the earliest top sinks (r0's, then leaf 62 of clk_top in the south strip) sat 34 ps
# before the lanes' mean sink at FF and 46 ps at SS. r0's four delay pads in LVT and an LVT root of clk_top
# take them 3 ps later at FF and 5 ps at SS. RVT pads would take the top's latest sink at SS 23 ps later, to
# 20 ps past the lanes' mean sink (run align-1).
BUDGET_MARGIN_aesc_top ?= 30
BUDGET_LANE_INSERTION_aesc_top ?= 148
BUDGET_BUFFER_STEP_aesc_top ?= 100
BUDGET_HOLD_MARGIN_aesc_top ?= 5
BUDGET_CLOCK_SWAPS_aesc_top ?= clk_top_r1_root BUFx4f_ASAP7_75t_SL \
  clk_top_r1_pad_2_buf BUFx4f_ASAP7_75t_L clk_top_r1_pad_3_buf BUFx4f_ASAP7_75t_L \
  clk_top_r0_pad_0_buf BUFx4f_ASAP7_75t_L clk_top_r0_pad_1_buf BUFx4f_ASAP7_75t_L \
  clk_top_r0_pad_2_buf BUFx4f_ASAP7_75t_L clk_top_r0_pad_3_buf BUFx4f_ASAP7_75t_L \
  clk_top_root BUFx16f_ASAP7_75t_L
