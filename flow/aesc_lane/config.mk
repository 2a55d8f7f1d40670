# DESIGN
export DESIGN_NAME = aesc_lane
export DESIGN_NICKNAME = aesc_lane
export PLATFORM = asap7
export VERILOG_FILES = $(AESC_LANE_RTL)
export SDC_FILE = $(AESC_ROOT)/constraints/aesc_lane.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# LVT gives the flops and clock buffers; SLVT is left for the critical paths that repair finds.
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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export LANE_WIDTH = 114.048
export LANE_HEIGHT = 113.940
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = 1.080 1.080 $(shell echo "$(LANE_WIDTH) - 1.080" | bc) $(shell echo "$(LANE_HEIGHT) - 1.080" | bc)
export FOOTPRINT_TCL = $(AESC_ROOT)/flow/aesc_lane/floorplan.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PRE_TAPCELL_TCL = $(AESC_ROOT)/flow/common/macro_keepouts.tcl
export MACRO_KEEPOUT = 1.0
export PDN_TCL = $(AESC_ROOT)/flow/aesc_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(AESC_ROOT)/flow/common/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(AESC_ROOT)/flow/common/hold_room.tcl
export POST_GLOBAL_PLACE_TCL = $(AESC_ROOT)/flow/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(AESC_ROOT)/flow/common/post_detail_place.tcl
export HOLD_ROOM_WIDTH = 4.0
export HOLD_ROOM_DENSITY = 40
# The permute stage's crossbar has several times the wiring of other logic per cell. Placed at the common
# density in the lane's northwest corner, it left 7,000 of the 8,470 router markers there (doc/plan.rst,
# "Lane routing"), so global placement holds that corner at half density.
export ROUTE_ROOMS = 2.0 66.0 66.0 112.8 50
export SCAN_CHAINS = 16
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1
export SKIP_REPORT_METRICS = 1

# CLOCK TREE AND ROUTING
# Their settings are read only from the clock tree on, so a change there keeps placement.
include $(AESC_ROOT)/flow/aesc_lane/route.mk
