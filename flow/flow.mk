AESC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD_ROOT ?= build
export BUILD_ROOT
FLOW_THREADS := 8
# Placement and routing repeat exactly only at the same thread count: the signed-off lane was built on 12.
FLOW_THREADS_aesc_lane := 12
FLOW_THREADS_aesc_top := 12

# The platform overwrites DONT_USE_CELLS, so it goes on ORFS's command line. DFFHQx4 and DFFLQx4 have
# no scan twin, so yosys must map flops to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# RTL
RTL_DIR ?= rtl
RTL_PACKAGES = $(abspath $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)))
RTL_MODULES = $(abspath $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))))
export AESC_LANE_RTL ?= $(RTL_PACKAGES) $(RTL_MODULES)
export AESC_TOP_RTL ?= $(RTL_PACKAGES) $(RTL_MODULES)
export AESC_ROOT

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(AESC_ROOT)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD_ROOT)/$(1)) \
  NUM_CORES=$(FLOW_THREADS_$(1)) DONT_USE_CELLS='$(DONT_USE)'
results = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/base
logs = $(BUILD_ROOT)/$(1)/logs/asap7/$(1)/base
# ECO rounds on the routed database, per level.
ECO_ROUNDS_aesc_lane ?= 1
ECO_ROUNDS_aesc_top ?= 1
# Setup margin of the ECO's repair, in ps. The top's input budgets count from the mean clock arrival at its
# own registers, which flat timing takes over the lanes' registers too; the margin covers what the two differ
# (9 ps in signoff-top-6) and what the full route after the repair takes (5 to 9 ps in eco-14).
ECO_SETUP_MARGIN_aesc_lane ?= 5
ECO_SETUP_MARGIN_aesc_top ?= 20
# Nets routed afresh in the ECO, each named by a stop of its route on DRT-1231. u_spine/_0336_ is the scan
# input of u_spine/g_row[2].llr_data[76], whose access the incremental route lost (runs eco-5 to eco-7). A
# session that stops on DRT-1231 names the pin's net, and the stage runs again with it.
# net7409 and u_select/_0071_ are the scan enable and a scan input of u_select's lane_key flops (run eco-12).
ECO_REROUTE_NETS_aesc_top ?= u_spine/_0336_ net7409 u_select/_0071_
# The lane's ECO tracks its changes in the global router, as signed off. The top's global routes rebuilt from
# its routed guides miss the pins of some nets (RSZ-0074, GRT-0703, run eco-12), so its ECO routes globally
# only the nets left without wires.
ECO_INCREMENTAL_GRT_aesc_lane ?= 1
ECO_INCREMENTAL_GRT_aesc_top ?= 0
# The top's ECO routes every signal net again after its repairs: a detailed route of the unchanged routed top
# stops on DRT-1231 (drt-check-1), and one of only the changed nets ends on DRT-0206 (eco-12).
ECO_REROUTE_ALL_aesc_lane ?= 0
ECO_REROUTE_ALL_aesc_top ?= 1
# Hold margin of the ECO's repair, in ps: the top's full route after the repair moves wires that it timed.
ECO_HOLD_MARGIN_aesc_lane ?= 5
ECO_HOLD_MARGIN_aesc_top ?= 10
# Slew margin of the ECO's repair_design, in %. The top's full route after the repair moves nets between
# layers: of the nets that the first pass left within 10% of the limit, six came out over it (signoff-top-5).
ECO_SLEW_MARGIN_aesc_lane ?= 10
ECO_SLEW_MARGIN_aesc_top ?= 30
# Longest net without a repeater after the ECO's repair_design, in um (0: repair_design's choice, about 150 um).
# Every slew that the top's full routes leave is on a net of 106 to 209 um between repeaters, most of it on
# M2 and M3, where the wire's own resistance sets the slew whatever drives it (eco-13, eco-14). At 100 um
# repair_design added 1,483 buffers, and the global route that followed ended with 244 overflows, 218 of
# them on M6 (eco-15), so the top keeps repair_design's choice.
ECO_MAX_WIRE_LENGTH_aesc_lane ?= 0
ECO_MAX_WIRE_LENGTH_aesc_top ?= 0
# Hold buffers removed from paths short of setup where the fast corner's hold slack allows (eco.tcl).
ECO_HOLD_TRIM_aesc_lane ?= 0
ECO_HOLD_TRIM_aesc_top ?= 1
# ECO passes per level. The top's second pass aligns its trees again on the first pass's routed result, where
# four of its five trees came out 11 to 17 ps later than the lanes' sinks (eco-13), and may remove pads.
ECO_PASSES_aesc_lane ?= 1
ECO_PASSES_aesc_top ?= 2
# The ECO reads its constraints again after each extraction, so that its port budgets count as sign-off's do
# (eco.tcl), and keeps its slew residue's route only if it mends more than it breaks. The lane keeps the ECO
# that it was signed off with.
ECO_SDC_AFTER_EXTRACTION_aesc_lane ?= 0
ECO_SDC_AFTER_EXTRACTION_aesc_top ?= 1
ECO_KEEP_BETTER_aesc_lane ?= 0
ECO_KEEP_BETTER_aesc_top ?= 1
# Database that the final stage starts from. The top's ECO ends on a full route, which moved its setup by 15
# to 21 ps against the ECO's own repair (clean-1), so threshold swaps alone take what is left, timed as
# sign-off times it (flow/common/vt_eco.tcl), then the slew residue (flow/common/residue_eco.tcl) and the
# partition budgets (flow/common/budget_eco.tcl), each routing only the nets that it changed.
FINAL_INPUT_aesc_lane ?= eco
FINAL_INPUT_aesc_top ?= budget
VT_SETUP_MARGIN_aesc_top ?= 10
VT_HOLD_MARGIN_aesc_top ?= 5
# The slew residue's stage (flow/common/residue_eco.tcl) reads clock pins at the typical corner, where sign-off
# holds them to 60 ps.
RESIDUE_CLOCK_MARGIN_aesc_top ?= 3
RESIDUE_HOLD_MARGIN_aesc_top ?= 5
# Settings of the partition budget stage, a file of their own so that the stage starts again when they change.
include flow/aesc_top/budget.mk
TYPICAL_LIBS_aesc_top = $(sort $(filter-out %_FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_*.lib*))) \
  $(abspath $(BUILD_ROOT))/aesc_lane/views/aesc_lane_tt.lib \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_64x64.lib fakeregfile_32x46.lib)
openroad = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: flow-ci floorplan-check floorplan-check-top floorplan-check-top-bad floorplan-check-bad flow-check-bad views-aesc_lane
.PHONY: synth-aesc_lane floorplan-aesc_lane place-aesc_lane synth-aesc_top floorplan-aesc_top place-aesc_top
.PHONY: cts-aesc_lane grt-aesc_lane route-aesc_lane eco-aesc_lane final-aesc_lane
.PHONY: cts-aesc_top grt-aesc_top route-aesc_top eco-aesc_top final-aesc_top

# The top reads the lane's abstract and timing views. M6 over the lane's strip next to the spine is the top's.
TOP_M6_STRIP = 35.0
LANE_VIEW_FILES = $(addprefix $(BUILD_ROOT)/aesc_lane/views/,aesc_lane.lef aesc_lane_ss.lib aesc_lane_ff.lib aesc_lane_tt.lib)
BLOCK_VIEWS_aesc_top = $(LANE_VIEW_FILES)

FLOW_SDC_aesc_lane = constraints/aesc_lane.sdc
FLOW_SDC_aesc_top = constraints/aesc_top.flow.sdc
REPORT_LIBS_aesc_top = $(abspath $(BUILD_ROOT))/aesc_lane/views/aesc_lane_ss.lib

# CONTENT STAMPS
# A stage depends on stamps of its input files, which change only when a file's content does, so that a new
# checkout or a touched file does not start a stage again.
STAMP_DIR = $(BUILD_ROOT)/stamp
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha,$(1)))
$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@); sum=$$(sha256sum $< | cut -d' ' -f1); \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
.PHONY: FORCE
FORCE:
# Each level's sources are the files that its design.json lists.
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# STAGES
# Each stage starts again from its input whenever that input or one of its own scripts changed. The flow's
# do- targets run a step without its own date checks, which would start again from synthesis whenever any
# source file is touched.
define level_rules
synth-$(1): $(BUILD_ROOT)/$(1)/synth.odb
floorplan-$(1): $(BUILD_ROOT)/$(1)/floorplan.odb
place-$(1): $(BUILD_ROOT)/$(1)/placed.odb $(BUILD_ROOT)/$(1)/report_place.log

$(BUILD_ROOT)/$(1)/synth.odb: $(call stamp,$(call design_files,$(1)) $(wildcard constraints/$(1)*.sdc) flow/$(1)/config.mk) \
  | $(BLOCK_VIEWS_$(1))
	$(call orfs,$(1)) clean_synth synth
	cp $(call results,$(1))/1_2_yosys.v $(BUILD_ROOT)/$(1)/synth.v
	cp $(call results,$(1))/1_synth.odb $$@

$(BUILD_ROOT)/$(1)/synth.v: $(BUILD_ROOT)/$(1)/synth.odb

$(BUILD_ROOT)/$(1)/floorplan.odb: $(BUILD_ROOT)/$(1)/synth.odb $(call stamp,flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(wildcard flow/$(1)/trim_rows.tcl) \
  flow/common/floorplan_util.tcl flow/common/macro_keepouts.tcl flow/$(1)/config.mk $(BLOCK_VIEWS_$(1)))
	$(call orfs,$(1)) clean_floorplan do-floorplan
	cp $(call results,$(1))/2_floorplan.odb $$@

$(BUILD_ROOT)/$(1)/placed.odb: $(BUILD_ROOT)/$(1)/floorplan.odb $(call stamp,flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
  flow/common/hold_room.tcl flow/common/post_global_place.tcl flow/common/post_detail_place.tcl flow/$(1)/config.mk)
	$(call orfs,$(1)) clean_place do-place
	cp $(call results,$(1))/3_place.sdc $(BUILD_ROOT)/$(1)/placed.sdc
	cp $(call results,$(1))/3_place.odb $$@

# The placement report, with the flow's constraint check, global route and figures.
$(BUILD_ROOT)/$(1)/report_place.log: $(BUILD_ROOT)/$(1)/placed.odb $(call stamp,flow/common/report_place.tcl)
	cd $(AESC_ROOT) && LEVEL=$(1) RESULTS=$(abspath $(call results,$(1))) AESC_SDC=$(FLOW_SDC_$(1)) \
	  EXTRA_LIBS="$(REPORT_LIBS_$(1))" $(openroad) flow/common/report_place.tcl > $(abspath $$@).part 2>&1 || \
	  { tail -40 $(abspath $$@).part; exit 1; }
	mv $$@.part $$@
	grep -E "^(setup_|cells|flops|cell_area|macros|utilization|slvt|FLOW CHECK)" $$@
endef
$(eval $(call level_rules,aesc_lane,LANE))
$(eval $(call level_rules,aesc_top,TOP))

# One ECO session on a level's routed database ($(2)), with pad removal in the clock alignment if $(3) is 1.
# A session that stops on DRT-1231 names the pin's net, and the next session routes it afresh.
define eco_session
nets='$(ECO_REROUTE_NETS_$(1))'; for session in 1 2 3 4 5; do \
	  cp $(2) $(call results,$(1))/5_route.odb; \
	  if $(call orfs,$(1)) run RUN_SCRIPT=$(AESC_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_ROUNDS=$(ECO_ROUNDS_$(1)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) \
	    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN_$(1)) ECO_HOLD_TRIM=$(ECO_HOLD_TRIM_$(1)) ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH_$(1)) \
	    ECO_REROUTE_ALL=$(ECO_REROUTE_ALL_$(1)) ECO_REROUTE_NETS="$$$$nets" ECO_ALIGN_REMOVE=$(3) \
	    ECO_INCREMENTAL_GRT=$(ECO_INCREMENTAL_GRT_$(1)) ECO_SDC_AFTER_EXTRACTION=$(ECO_SDC_AFTER_EXTRACTION_$(1)) \
	    ECO_KEEP_BETTER=$(ECO_KEEP_BETTER_$(1)); then break; fi; \
	  net=$$$$(sed -n 's/^eco reroute net \([^ ]*\) .*/\1/p' $(call logs,$(1))/5_4_eco.log); \
	  if [ -z "$$$$net" ] || [ $$$$session = 5 ]; then exit 1; fi; \
	  echo "eco: session $$$$session stopped on DRT-1231, so the next routes $$$$net afresh"; \
	  nets="$$$$nets $$$$net"; \
	done; grep "^eco \|^clock_align" $(call logs,$(1))/5_4_eco.log; cp $(call logs,$(1))/5_4_eco.log $(call logs,$(1))/5_4_eco_$(3).log
endef

# Clock tree, global route, detailed route with fill, and the final database with its extraction and GDS.
define late_rules
cts-$(1): $(BUILD_ROOT)/$(1)/cts.odb
grt-$(1): $(BUILD_ROOT)/$(1)/grt.odb
route-$(1): $(BUILD_ROOT)/$(1)/routed.odb
eco-$(1): $(BUILD_ROOT)/$(1)/eco.odb
final-$(1): $(BUILD_ROOT)/$(1)/final.odb

$(BUILD_ROOT)/$(1)/cts.odb: $(BUILD_ROOT)/$(1)/placed.odb $(call stamp,$(wildcard flow/$(1)/clock*.tcl) flow/common/pre_cts.tcl flow/common/macro_gates.tcl flow/$(1)/route.mk)
	$(call orfs,$(1)) clean_cts do-cts
	cp $(call results,$(1))/4_cts.odb $$@

$(BUILD_ROOT)/$(1)/grt.odb: $(BUILD_ROOT)/$(1)/cts.odb $(call stamp,flow/common/pre_grt.tcl)
	$(call orfs,$(1)) clean_route do-grt
	cp $(call results,$(1))/5_1_grt.odb $$@

$(BUILD_ROOT)/$(1)/routed.odb: $(BUILD_ROOT)/$(1)/grt.odb
	$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call results,$(1))/5_route.odb $$@

# ECO on the routed database (flow/common/eco.tcl): its result replaces the router's for the final stage.
# With ECO_PASSES 2 a second pass starts from the first one's result (eco_1.odb), and its clock alignment may
# remove pads from a tree that came out late.
$(BUILD_ROOT)/$(1)/eco_1.odb: $(BUILD_ROOT)/$(1)/routed.odb $(call stamp,flow/common/eco.tcl $(wildcard flow/$(1)/clock_align.tcl))
	$(call eco_session,$(1),$(BUILD_ROOT)/$(1)/routed.odb,0)
	cp $(call results,$(1))/5_route_eco.sdc $(BUILD_ROOT)/$(1)/eco_1.sdc
	cp $(call results,$(1))/5_route_eco.odb $$@

$(BUILD_ROOT)/$(1)/eco.odb: $(BUILD_ROOT)/$(1)/eco_1.odb
	$(if $(filter 2,$(ECO_PASSES_$(1))),$(call eco_session,$(1),$(BUILD_ROOT)/$(1)/eco_1.odb,1),cp $(BUILD_ROOT)/$(1)/eco_1.odb $(call results,$(1))/5_route_eco.odb && cp $(BUILD_ROOT)/$(1)/eco_1.sdc $(call results,$(1))/5_route_eco.sdc)
	cp $(call results,$(1))/5_route_eco.sdc $(BUILD_ROOT)/$(1)/eco.sdc
	cp $(call results,$(1))/5_route_eco.odb $$@

# Threshold swaps alone on the ECO's result (flow/common/vt_eco.tcl), for a level whose FINAL_INPUT is vt:
# the setup that the ECO's last full route leaves, with every wire kept.
$(BUILD_ROOT)/$(1)/vt.odb: $(BUILD_ROOT)/$(1)/eco.odb $(call stamp,flow/common/vt_eco.tcl flow/common/extract.tcl)
	cp $(BUILD_ROOT)/$(1)/eco.odb $(call results,$(1))/5_route.odb
	cp $(BUILD_ROOT)/$(1)/eco.sdc $(call results,$(1))/5_route.sdc
	$(call orfs,$(1)) run RUN_SCRIPT=$(AESC_ROOT)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_5_vt \
	  VT_SETUP_MARGIN=$(VT_SETUP_MARGIN_$(1)) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN_$(1))
	grep "^vt " $(call logs,$(1))/5_5_vt.log
	cp $(call results,$(1))/5_route_vt.sdc $(BUILD_ROOT)/$(1)/vt.sdc
	cp $(call results,$(1))/5_route_vt.odb $$@

# Slew residue on the threshold swaps' result (flow/common/residue_eco.tcl), for a level whose FINAL_INPUT is
# residue: drivers swapped to SLVT or resized, and only the resized cells' nets routed again.
$(BUILD_ROOT)/$(1)/residue.odb: $(BUILD_ROOT)/$(1)/vt.odb $(call stamp,flow/common/residue_eco.tcl flow/common/extract.tcl)
	cp $(BUILD_ROOT)/$(1)/vt.odb $(call results,$(1))/5_route.odb
	cp $(BUILD_ROOT)/$(1)/vt.sdc $(call results,$(1))/5_route.sdc
	$(call orfs,$(1)) run RUN_SCRIPT=$(AESC_ROOT)/flow/common/residue_eco.tcl RUN_LOG_NAME_STEM=5_6_residue \
	  TYPICAL_LIB_FILES='$(TYPICAL_LIBS_$(1))' \
	  RESIDUE_CLOCK_MARGIN=$(RESIDUE_CLOCK_MARGIN_$(1)) RESIDUE_HOLD_MARGIN=$(RESIDUE_HOLD_MARGIN_$(1))
	grep "^residue" $(call logs,$(1))/5_6_residue.log
	cp $(BUILD_ROOT)/$(1)/vt.sdc $(BUILD_ROOT)/$(1)/residue.sdc
	cp $(call results,$(1))/5_route_residue.odb $$@

# Partition budgets on the slew residue's result (flow/common/budget_eco.tcl), for a level whose FINAL_INPUT is
# budget: the wires from the lanes into registers whose share of a crossing is over the lane's budget are
# rebuffered, the clock cells in BUDGET_CLOCK_SWAPS take their new cells, and only the changed nets are routed.
$(BUILD_ROOT)/$(1)/budget.odb: $(BUILD_ROOT)/$(1)/residue.odb $(call stamp,flow/common/budget_eco.tcl flow/common/extract.tcl \
  constraints/aesc_lane.sdc $(wildcard flow/$(1)/budget.mk))
	cp $(BUILD_ROOT)/$(1)/residue.odb $(call results,$(1))/5_route.odb
	cp $(BUILD_ROOT)/$(1)/residue.sdc $(call results,$(1))/5_route.sdc
	$(call orfs,$(1)) run RUN_SCRIPT=$(AESC_ROOT)/flow/common/budget_eco.tcl RUN_LOG_NAME_STEM=5_7_budget \
	  BUDGET_MARGIN=$(BUDGET_MARGIN_$(1)) BUDGET_LANE_INSERTION=$(BUDGET_LANE_INSERTION_$(1)) \
	  BUFFER_STEP=$(BUDGET_BUFFER_STEP_$(1)) BUDGET_HOLD_MARGIN=$(BUDGET_HOLD_MARGIN_$(1)) \
	  BUDGET_CLOCK_SWAPS='$(BUDGET_CLOCK_SWAPS_$(1))'
	grep "^budget" $(call logs,$(1))/5_7_budget.log
	cp $(BUILD_ROOT)/$(1)/residue.sdc $(BUILD_ROOT)/$(1)/budget.sdc
	cp $(call results,$(1))/5_route_budget.odb $$@

$(BUILD_ROOT)/$(1)/final.odb: $(BUILD_ROOT)/$(1)/$(FINAL_INPUT_$(1)).odb
	cp $(BUILD_ROOT)/$(1)/$(FINAL_INPUT_$(1)).odb $(call results,$(1))/5_route.odb
	cp $(BUILD_ROOT)/$(1)/$(FINAL_INPUT_$(1)).sdc $(call results,$(1))/5_route.sdc
	$(call orfs,$(1)) clean_finish do-finish do-gds
	cp $(call results,$(1))/6_final.gds $(BUILD_ROOT)/$(1)/final.gds
	cp $(call results,$(1))/6_final.v $(BUILD_ROOT)/$(1)/final.v
	cp $(call results,$(1))/6_final.spef $(BUILD_ROOT)/$(1)/final.spef
	cp $(call results,$(1))/6_final.odb $$@
endef
$(eval $(call late_rules,aesc_lane))
$(eval $(call late_rules,aesc_top))

# CI
# CI places the lane in an ORFS work folder of its own, so that the stages' results stay as they are, and in two
# steps. The chains are stitched right after global placement, so the scan checks and the views for the top's
# synthesis start from there while the detailed placement goes on. The keep-outs of the floorplan check and the
# early run's tap rule need every cell on a row, so they read the detailed placement, as does the flow check.
CI_PLACE_WORK = $(BUILD_ROOT)/aesc_lane/ci_place
CI_PLACE_RESULTS = $(CI_PLACE_WORK)/results/asap7/aesc_lane/base
GLOBAL_PLACED_ODB = $(BUILD_ROOT)/aesc_lane/global_placed.odb
CI_PLACED_ODB = $(CI_PLACE_RESULTS)/3_place.odb
FLOORPLAN_ODB_aesc_lane ?= $(CI_PLACED_ODB)
EARLY_aesc_lane = $(CI_PLACED_ODB)
EARLY_aesc_top = $(BUILD_ROOT)/aesc_top/synth.v

# A fresh checkout takes the top's lane views from the globally placed lane. A tree that already has views keeps
# them, since the top's stages start again whenever the views change.
CI_SETTINGS = SCAN_ODB_aesc_lane=$(GLOBAL_PLACED_ODB) \
  $(if $(wildcard $(LANE_VIEW_FILES)),,LANE_VIEWS_STAGE=global_placed LANE_VIEWS_PROPAGATED=0)

.PHONY: flow-check scan-checks

flow-ci: flow-check floorplan-check

$(GLOBAL_PLACED_ODB): $(BUILD_ROOT)/aesc_lane/floorplan.odb $(call stamp,flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
  flow/common/hold_room.tcl flow/common/post_global_place.tcl flow/aesc_lane/config.mk)
	rm -rf $(CI_PLACE_WORK)
	mkdir -p $(CI_PLACE_RESULTS)
	cp $(BUILD_ROOT)/aesc_lane/floorplan.odb $(CI_PLACE_RESULTS)/2_floorplan.odb
	cp $(call results,aesc_lane)/2_floorplan.sdc $(CI_PLACE_RESULTS)/2_floorplan.sdc
	$(call orfs,aesc_lane) -j1 WORK_HOME=$(abspath $(CI_PLACE_WORK)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(CI_PLACE_RESULTS)/3_3_place_gp.odb $@

$(CI_PLACED_ODB): $(GLOBAL_PLACED_ODB) $(call stamp,flow/common/post_detail_place.tcl)
	$(call orfs,aesc_lane) -j1 WORK_HOME=$(abspath $(CI_PLACE_WORK)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing, figures and congestion of the placed lane, and the flow's constraint check.
flow-check: $(CI_PLACED_ODB)
	LEVEL=aesc_lane RESULTS=$(abspath $(CI_PLACE_RESULTS)) AESC_SDC=$(FLOW_SDC_aesc_lane) EXTRA_LIBS= \
	  $(openroad) flow/common/report_place.tcl > $(CI_PLACE_WORK)/report_place.log 2>&1; \
	  status=$$?; grep -E "^(setup_|cells|flops|cell_area|macros|utilization|slvt|FLOW CHECK)" $(CI_PLACE_WORK)/report_place.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^FLOW CHECK PASS" $(CI_PLACE_WORK)/report_place.log; then \
	    tail -40 $(CI_PLACE_WORK)/report_place.log; exit 1; fi

floorplan-check: $(FLOORPLAN_ODB_aesc_lane)
	LEVEL=aesc_lane ODB=$(FLOORPLAN_ODB_aesc_lane) $(openroad) flow/check_floorplan.tcl

floorplan-check-top:
	LEVEL=aesc_top ODB=$(BUILD_ROOT)/aesc_top/placed.odb $(openroad) flow/check_floorplan.tcl

# A copy of the placed top with one of lane 6's scan inputs at the far end of the south edge must fail the check.
floorplan-check-top-bad:
	LEVEL=aesc_top ODB=$(BUILD_ROOT)/aesc_top/placed.odb BAD=cross_scan_pin $(openroad) flow/check_floorplan.tcl \
	  > $(BUILD_ROOT)/aesc_top/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep "^FAIL" $(BUILD_ROOT)/aesc_top/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL pin scan_in\[96\] of lane 6 is not below its lane's column" $(BUILD_ROOT)/aesc_top/check_floorplan_bad.log; then \
	    echo "floorplan check did not refuse the scan pin on the wrong side"; exit 1; fi

# Both runs of the scan check build its cell models into one file when it is missing.
scan-checks: scan-check-aesc_lane .WAIT scan-check-bad

# A copy of the placed lane with one macro turned R90 must fail the check, and for that reason.
floorplan-check-bad: $(FLOORPLAN_ODB_aesc_lane)
	LEVEL=aesc_lane ODB=$(FLOORPLAN_ODB_aesc_lane) BAD=rotate_macro $(openroad) flow/check_floorplan.tcl \
	  > $(BUILD_ROOT)/aesc_lane/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep "^FAIL" $(BUILD_ROOT)/aesc_lane/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL macro .* is R90" $(BUILD_ROOT)/aesc_lane/check_floorplan_bad.log; then \
	    echo "floorplan check did not refuse the rotated macro"; exit 1; fi

# A copy of the lane's SDC with a port name that matches nothing must fail the flow's constraint check.
flow-check-bad: $(CI_PLACED_ODB)
	mkdir -p $(BUILD_ROOT)/aesc_lane/bad
	cp constraints/aesc_lane.sdc $(BUILD_ROOT)/aesc_lane/bad/aesc_lane.sdc
	echo 'set_input_delay -clock clk 100 [get_ports llr_data_missing]' >> $(BUILD_ROOT)/aesc_lane/bad/aesc_lane.sdc
	LEVEL=aesc_lane RESULTS=$(abspath $(CI_PLACE_RESULTS)) AESC_SDC=$(BUILD_ROOT)/aesc_lane/bad/aesc_lane.sdc EXTRA_LIBS= CONGESTION=0 \
	  $(openroad) flow/common/report_place.tcl > $(BUILD_ROOT)/aesc_lane/bad/report_place.log 2>&1; \
	  status=$$?; grep -E "^(constraint matches nothing|FLOW CHECK)" $(BUILD_ROOT)/aesc_lane/bad/report_place.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^constraint matches nothing: get_ports llr_data_missing" $(BUILD_ROOT)/aesc_lane/bad/report_place.log; then \
	    echo "flow check did not refuse the unmatched port"; exit 1; fi

# LANE VIEWS
# CI starts the top from views of the placed lane, with ideal clocks. LANE_VIEWS_STAGE=cts takes them from
# the lane's tree with estimated wires, so that the top can be built while the lane routes, and
# LANE_VIEWS_STAGE=final from the routed lane and its extraction.
LANE_VIEWS_STAGE ?= placed
LANE_VIEWS_SPEF = $(if $(filter final,$(LANE_VIEWS_STAGE)),$(BUILD_ROOT)/aesc_lane/final.spef)
LANE_VIEWS_PROPAGATED = $(if $(filter placed,$(LANE_VIEWS_STAGE)),0,1)
views-aesc_lane: $(LANE_VIEW_FILES)
$(LANE_VIEW_FILES) &: $(BUILD_ROOT)/aesc_lane/$(LANE_VIEWS_STAGE).odb $(call stamp,flow/common/write_views.tcl constraints/aesc_lane.sdc)
	for corner in ss ff tt; do \
	  VIEW_CORNER=$$corner ODB=$(BUILD_ROOT)/aesc_lane/$(LANE_VIEWS_STAGE).odb SPEF=$(LANE_VIEWS_SPEF) PROPAGATED=$(LANE_VIEWS_PROPAGATED) \
	    TOP_M6_STRIP=$(TOP_M6_STRIP) \
	    VIEWS=$(BUILD_ROOT)/aesc_lane/views AESC_SDC=constraints/aesc_lane.sdc \
	    $(openroad) flow/common/write_views.tcl > $(BUILD_ROOT)/aesc_lane/views_$$corner.log 2>&1 || \
	    { tail -20 $(BUILD_ROOT)/aesc_lane/views_$$corner.log; exit 1; }; \
	done

# OWN CHECKS
# Each check has a must-fail target that runs it on a broken input and passes only if the check refuses it.
CHECKS = $(BUILD_ROOT)/checks
.PHONY: xprop-check xprop-check-bad scan-check-aesc_lane scan-check-aesc_top scan-check-bad
.PHONY: clock-report-aesc_lane clock-report-aesc_top clock-report-bad

xprop-check:
	bash tests/xprop/run.sh

# With rst_n withheld the control outputs stay unknown.
xprop-check-bad:
	mkdir -p $(CHECKS)
	bash tests/xprop/run.sh --bad > $(CHECKS)/xprop_bad.out 2>&1; \
	  status=$$?; tail -3 $(CHECKS)/xprop_bad.out; \
	  if [ $$status -eq 0 ] || ! grep -q "^XPROP FAIL llr_ready is unknown" $(CHECKS)/xprop_bad.out; then \
	    echo "xprop check did not refuse the withheld reset"; exit 1; fi

SCAN_ODB_aesc_lane ?= $(BUILD_ROOT)/aesc_lane/placed.odb
SCAN_ODB_aesc_top ?= $(BUILD_ROOT)/aesc_top/placed.odb
scan-check-aesc_lane: $(SCAN_ODB_aesc_lane)
	ODB=$(SCAN_ODB_aesc_lane) bash tests/scan/run.sh aesc_lane

scan-check-aesc_top: scan-check-aesc_lane $(SCAN_ODB_aesc_top)
	ODB=$(SCAN_ODB_aesc_top) bash tests/scan/run.sh aesc_top

# A copy of the lane netlist with one scan input of chain 5 opened must fail on that chain alone.
scan-check-bad: $(SCAN_ODB_aesc_lane)
	mkdir -p $(CHECKS)
	ODB=$(SCAN_ODB_aesc_lane) bash tests/scan/run.sh aesc_lane --bad cut --chain 5 > $(CHECKS)/scan_bad.out 2>&1; \
	  status=$$?; grep "^SCAN" $(CHECKS)/scan_bad.out; \
	  if [ $$status -eq 0 ] || [ "$$(grep -c '^SCAN FAIL chain ' $(CHECKS)/scan_bad.out)" != 1 ] || \
	    ! grep -q "^SCAN FAIL chain 5:" $(CHECKS)/scan_bad.out; then \
	    echo "scan check did not refuse the cut chain"; exit 1; fi

# The routed database with its extraction once it exists, else the tree's with estimated wires.
clock_source = $(if $(wildcard $(BUILD_ROOT)/$(1)/final.spef),ODB=$(BUILD_ROOT)/$(1)/final.odb SPEF=$(BUILD_ROOT)/$(1)/final.spef,ODB=$(BUILD_ROOT)/$(1)/cts.odb)
CLOCK_LIBS_aesc_top = $(abspath $(BUILD_ROOT))/aesc_lane/views/aesc_lane_$$corner.lib
clock-report-aesc_lane clock-report-aesc_top: clock-report-%:
	mkdir -p $(CHECKS)
	status=0; for corner in ss ff; do \
	  LEVEL=$* CORNER=$$corner $(call clock_source,$*) EXTRA_LIBS="$(CLOCK_LIBS_$*)" FLOW_HOME=$(FLOW_HOME) \
	    $(openroad) flow/checks/clock_report.tcl > $(CHECKS)/clock_$*_$$corner.log 2>&1 || status=1; \
	  grep -E "^(parasitics|fault|insertion|skew|PASS|FAIL|CLOCK)" $(CHECKS)/clock_$*_$$corner.log; \
	  grep -q "^CLOCK PASS" $(CHECKS)/clock_$*_$$corner.log || status=1; \
	done; exit $$status

# The top's trunk and H-tree stage by stage at SS and FF, and each net's routed layers and vias. A report, with
# no budget of its own: it fails only when a library, a lane pin or a routed trunk net is missing.
.PHONY: trunk-report
trunk-report:
	mkdir -p $(CHECKS)
	status=0; for corner in ss ff; do \
	  CORNER=$$corner BUILD_ROOT=$(BUILD_ROOT) FLOW_HOME=$(FLOW_HOME) sta -no_splash -threads 4 -exit \
	    flow/checks/trunk_report.tcl > $(CHECKS)/trunk_$$corner.log 2>&1 || status=1; \
	  grep -E "^(trunk|TRUNK)" $(CHECKS)/trunk_$$corner.log; \
	  grep -q "^TRUNK DONE" $(CHECKS)/trunk_$$corner.log || status=1; \
	done; \
	BUILD_ROOT=$(BUILD_ROOT) $(openroad) -python flow/checks/trunk_layers.py > $(CHECKS)/trunk_layers.log 2>&1 || status=1; \
	grep -E "^(layers|TRUNK)" $(CHECKS)/trunk_layers.log; \
	grep -q "^TRUNK DONE" $(CHECKS)/trunk_layers.log || status=1; \
	exit $$status

# One leaf net of the lane's tree loaded with 100 fF must break the skew budget, and one register moved onto
# the net above its leaf buffer the branch net check.
clock-report-bad:
	mkdir -p $(CHECKS)
	LEVEL=aesc_lane CORNER=ss BAD=late_leaf ODB=$(BUILD_ROOT)/aesc_lane/cts.odb FLOW_HOME=$(FLOW_HOME) \
	  $(openroad) flow/checks/clock_report.tcl > $(CHECKS)/clock_bad.log 2>&1; \
	  status=$$?; grep -E "^(fault|skew ss nominal all|FAIL|CLOCK)" $(CHECKS)/clock_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL skew ss nominal all" $(CHECKS)/clock_bad.log; then \
	    echo "clock report did not refuse the loaded leaf"; exit 1; fi
	LEVEL=aesc_lane CORNER=ss BAD=branch_register ODB=$(BUILD_ROOT)/aesc_lane/cts.odb FLOW_HOME=$(FLOW_HOME) \
	  $(openroad) flow/checks/clock_report.tcl > $(CHECKS)/clock_bad_branch.log 2>&1; \
	  status=$$?; grep -E "^(fault|FAIL register|CLOCK)" $(CHECKS)/clock_bad_branch.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL register on a branch net" $(CHECKS)/clock_bad_branch.log; then \
	    echo "clock report did not refuse the register on a branch net"; exit 1; fi

# FLAT TIMING
# Both levels' netlists in one session, each lane instance annotated with its own copy of the lane's
# extraction, one corner and mode at a time.
FLAT_INPUTS = LANE_NETLIST=$(BUILD_ROOT)/aesc_lane/final.v LANE_SPEF=$(BUILD_ROOT)/aesc_lane/final.spef \
  TOP_NETLIST=$(BUILD_ROOT)/aesc_top/final.v TOP_SPEF=$(BUILD_ROOT)/aesc_top/final.spef FLOW_HOME=$(FLOW_HOME)
flat_timing = $(FLAT_INPUTS) sta -no_splash -threads 4 -exit flow/checks/flat_timing.tcl
.PHONY: flat-timing flat-timing-bad

flat-timing:
	mkdir -p $(CHECKS)
	status=0; for corner in ss ff; do for mode in func shift; do \
	  CORNER=$$corner MODE=$$mode $(flat_timing) > $(CHECKS)/flat_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E "^(parasitics|constraints|clock|arrival|partition|setup|hold|PASS|FAIL|FLAT)" $(CHECKS)/flat_$${corner}_$$mode.log | grep -v -e " path " -e " | "; \
	  grep -q "^FLAT PASS" $(CHECKS)/flat_$${corner}_$$mode.log || status=1; \
	done; done; exit $$status

# Lane 5 left without its SPEF must fail the annotation check, a 1 ps transition limit the transition
# check, and an input max budget of 0 ps the partition budgets, each for that reason.
flat-timing-bad:
	mkdir -p $(CHECKS)
	CORNER=ss MODE=func BAD=no_lane_spef $(flat_timing) > $(CHECKS)/flat_bad.log 2>&1; \
	  status=$$?; grep -E "^(parasitics|FAIL|FLAT)" $(CHECKS)/flat_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^parasitics ss func unannotated g_lane\[5\]\.u_lane loaded [1-9]" $(CHECKS)/flat_bad.log || \
	    ! grep -q "^FAIL ss func parasitics: " $(CHECKS)/flat_bad.log; then \
	    echo "flat timing did not refuse the lane left without parasitics"; exit 1; fi
	CORNER=ss MODE=func BAD=slew_limit $(flat_timing) > $(CHECKS)/flat_bad_slew.log 2>&1; \
	  status=$$?; grep -E "^(FAIL ss func transition|FLAT)" $(CHECKS)/flat_bad_slew.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL ss func transition pins over their limit [1-9]" $(CHECKS)/flat_bad_slew.log; then \
	    echo "flat timing did not refuse the 1 ps transition limit"; exit 1; fi
	CORNER=ss MODE=func BAD=partition_budget $(flat_timing) > $(CHECKS)/flat_bad_budget.log 2>&1; \
	  status=$$?; grep -E "^(partition|FAIL ss func partition|FLAT)" $(CHECKS)/flat_bad_budget.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL ss func partition g_lane\[0\] input_max " $(CHECKS)/flat_bad_budget.log; then \
	    echo "flat timing did not refuse an input max budget of 0 ps"; exit 1; fi

# PICTURES
# The README's pictures: each level's placed cells coloured by unit (flow/picture.tcl and flow/picture.py),
# and the flow's own picture of each routed level, which its final stage draws.
.PHONY: pictures
pictures:
	mkdir -p $(BUILD_ROOT)/pictures doc/images
	for level in aesc_lane aesc_top; do \
	  ODB=$(BUILD_ROOT)/$$level/placed.odb RECTS=$(BUILD_ROOT)/pictures/$$level.rects $(openroad) flow/picture.tcl > /dev/null && \
	  python3 flow/picture.py $(BUILD_ROOT)/pictures/$$level.rects doc/images/$${level}_placed.png 400 && \
	  cp $(BUILD_ROOT)/$$level/reports/asap7/$$level/base/final_routing.webp.png doc/images/$${level}_routed.png || exit 1; \
	done
