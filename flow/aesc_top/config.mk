# DESIGN
export DESIGN_NAME = aesc_top
export DESIGN_NICKNAME = aesc_top
export PLATFORM = asap7
export VERILOG_FILES = $(AESC_TOP_RTL)
export SDC_FILE = $(AESC_ROOT)/constraints/aesc_top.sdc

# LANE ABSTRACT
# The lane is hardened once and placed eight times from its LEF and Liberty.
export LANE_VIEWS ?= $(AESC_ROOT)/build/aesc_lane/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/aesc_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/aesc_lane_slow.lib
export SYNTH_BLACKBOXES = aesc_lane
export GDS_ALLOW_EMPTY = aesc_lane fake.*

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --blackboxed-module ICGx1_ASAP7_75t_R
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/aesc_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/aesc_lane_fast.lib

# FLOORPLAN
# Four rows of lane pairs beside a vertical spine, above a south strip for the rest of the top.
export LANE_WIDTH = 100.008
export LANE_HEIGHT = 99.900
export SPINE_WIDTH = 10.800
export ROW_CHANNEL = 4.320
export SOUTH_STRIP = 27.000
export EDGE_MARGIN = 1.080
export TOP_WIDTH = $(shell echo "2 * $(EDGE_MARGIN) + 2 * $(LANE_WIDTH) + $(SPINE_WIDTH)" | bc)
export TOP_HEIGHT = $(shell echo "2 * $(EDGE_MARGIN) + $(SOUTH_STRIP) + 4 * $(LANE_HEIGHT) + 3 * $(ROW_CHANNEL)" | bc)
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(EDGE_MARGIN) $(EDGE_MARGIN) $(shell echo "$(TOP_WIDTH) - $(EDGE_MARGIN)" | bc) $(shell echo "$(TOP_HEIGHT) - $(EDGE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(AESC_ROOT)/flow/aesc_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(AESC_ROOT)/flow/aesc_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Synchronizer stages and the reg_clk flops stay out of the chains.
export SCAN_EXCLUDE = *sync* *regport*
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(AESC_ROOT)/flow/common/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(AESC_ROOT)/flow/common/hold_room.tcl
export POST_GLOBAL_PLACE_TCL = $(AESC_ROOT)/flow/common/post_global_place.tcl
export HOLD_ROOM_WIDTH = 0.0
export HOLD_ROOM_DENSITY = 100
export SCAN_CHAINS = 10
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AESC_ROOT)/flow/aesc_top/clock.tcl
export AESC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
