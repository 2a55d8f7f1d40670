# DESIGN
export DESIGN_NAME = aesc_top
export DESIGN_NICKNAME = aesc_top
export PLATFORM = asap7
export VERILOG_FILES = $(AESC_TOP_RTL)
export SDC_FILE = $(AESC_ROOT)/constraints/aesc_top.flow.sdc

# LANE ABSTRACT
# The lane is hardened once and placed eight times from its LEF and Liberty.
export LANE_VIEWS ?= $(abspath $(BUILD_ROOT))/aesc_lane/views
# The register file views are read too, because the lane's RTL among the sources names them.
export ADDITIONAL_LEFS = $(LANE_VIEWS)/aesc_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export REGISTER_FILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LIBS = $(LANE_VIEWS)/aesc_lane_ss.lib $(REGISTER_FILE_LIBS)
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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/aesc_lane_ss.lib $(REGISTER_FILE_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/aesc_lane_ff.lib $(REGISTER_FILE_LIBS)

# FLOORPLAN
# Four rows of lane pairs beside a vertical spine, above a south strip for the rest of the top.
export LANE_WIDTH = 114.048
export LANE_HEIGHT = 113.940
export SPINE_WIDTH = 10.800
export ROW_CHANNEL = 4.320
export SOUTH_STRIP = 27.000
export EDGE_MARGIN = 1.080
export TOP_WIDTH = $(shell echo "2 * $(EDGE_MARGIN) + 2 * $(LANE_WIDTH) + $(SPINE_WIDTH)" | bc)
export TOP_HEIGHT = $(shell echo "2 * $(EDGE_MARGIN) + $(SOUTH_STRIP) + 4 * $(LANE_HEIGHT) + 3 * $(ROW_CHANNEL)" | bc)
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(EDGE_MARGIN) $(EDGE_MARGIN) $(shell echo "$(TOP_WIDTH) - $(EDGE_MARGIN)" | bc) $(shell echo "$(TOP_HEIGHT) - $(EDGE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(AESC_ROOT)/flow/aesc_top/floorplan.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PRE_TAPCELL_TCL = $(AESC_ROOT)/flow/common/macro_keepouts.tcl
export POST_TAPCELL_TCL = $(AESC_ROOT)/flow/aesc_top/trim_rows.tcl
export MACRO_KEEPOUT = 0.54
export PDN_TCL = $(AESC_ROOT)/flow/aesc_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Reset and handshake synchronizer stages stay out of the chains, and so do the reg_clk flops.
export SCAN_EXCLUDE = *u_core_reset/* *u_reg_reset/* *u_reg_reset_core/* *u_sync_to_reg/* *u_sync_to_core/*
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(AESC_ROOT)/flow/common/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(AESC_ROOT)/flow/common/hold_room.tcl
export POST_GLOBAL_PLACE_TCL = $(AESC_ROOT)/flow/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(AESC_ROOT)/flow/common/post_detail_place.tcl
export HOLD_ROOM_WIDTH = 0.0
export HOLD_ROOM_DENSITY = 100
export SCAN_CHAINS = 10
# scan_in and scan_out 0 to 127 belong to the lanes, sixteen each.
export SCAN_FIRST_PORT = 128
# The placement and global-route repairs aim at 80% of the slew limit. Routed, the nets that cross a lane
# row came out 1.3 to 2 times their estimated length (slew-1), and the ECO's repair then buffered about 200
# nets of the routed top at a 30% margin (eco-14, eco-17).
export SLEW_MARGIN = 20
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1
export SKIP_REPORT_METRICS = 1

# CLOCK TREE AND ROUTING
# Their settings are read only from the clock tree on, so a change there keeps placement.
include $(AESC_ROOT)/flow/aesc_top/route.mk
