# AREA REPORT
# Hold-buffer area, SLVT share and utilization of each final level, the top's spine, channels and south strip,
# and hold-buffer area and SLVT share of the whole design with its eight lanes (flow/checks/area_report.tcl).
# The databases are read where they lie and are no prerequisite, so that no stage of the flow starts again.
AREA_DIR ?= $(BUILD_ROOT)/checks/area
AREA_ODB_aesc_lane ?= $(BUILD_ROOT)/aesc_lane/final.odb
AREA_ODB_aesc_top ?= $(BUILD_ROOT)/aesc_top/final.odb
area_openroad = openroad -no_init -no_splash -exit -threads 2
area_lines = grep -h -E "^(definition|cells|design|PASS|FAIL|AREA)"
.PHONY: area-report area-report-aesc_lane area-report-aesc_top area-report-bad

area-report-aesc_lane area-report-aesc_top: area-report-%:
	mkdir -p $(AREA_DIR)
	LEVEL=$* ODB=$(AREA_ODB_$*) $(area_openroad) flow/checks/area_report.tcl > $(AREA_DIR)/area_$*.log 2>&1; \
	  status=$$?; $(area_lines) $(AREA_DIR)/area_$*.log; \
	  [ $$status -eq 0 ] && grep -q "^AREA PASS" $(AREA_DIR)/area_$*.log

# The lane alone, then the top with the lane's database beside it for the whole design.
area-report:
	mkdir -p $(AREA_DIR)
	status=0; \
	LEVEL=aesc_lane ODB=$(AREA_ODB_aesc_lane) $(area_openroad) flow/checks/area_report.tcl \
	  > $(AREA_DIR)/area_aesc_lane.log 2>&1 || status=1; \
	LEVEL=aesc_top ODB=$(AREA_ODB_aesc_top) LANE_ODB=$(AREA_ODB_aesc_lane) $(area_openroad) flow/checks/area_report.tcl \
	  > $(AREA_DIR)/area_design.log 2>&1 || status=1; \
	$(area_lines) $(AREA_DIR)/area_aesc_lane.log; $(area_lines) $(AREA_DIR)/area_design.log | grep -v "^definition"; \
	for log in area_aesc_lane area_design; do grep -q "^AREA PASS" $(AREA_DIR)/$$log.log || status=1; done; \
	if [ $$status -eq 0 ]; then echo "AREA PASS"; else echo "AREA FAIL"; exit 1; fi

# A copy of the lane with extra buffers named hold<N>, worth 15% of its cell area, must fail on hold-buffer
# area and on nothing else.
area-report-bad:
	mkdir -p $(AREA_DIR)/bad
	ODB=$(AREA_ODB_aesc_lane) OUT=$(AREA_DIR)/bad/aesc_lane_hold.odb $(area_openroad) flow/checks/extra_hold_buffers.tcl \
	  > $(AREA_DIR)/bad/extra_hold_buffers.log 2>&1 || { tail -5 $(AREA_DIR)/bad/extra_hold_buffers.log; exit 1; }
	grep "^added" $(AREA_DIR)/bad/extra_hold_buffers.log
	LEVEL=aesc_lane ODB=$(AREA_DIR)/bad/aesc_lane_hold.odb $(area_openroad) flow/checks/area_report.tcl \
	  > $(AREA_DIR)/area_bad.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|AREA)" $(AREA_DIR)/area_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL hold_area_pct aesc_lane " $(AREA_DIR)/area_bad.log || \
	    [ "$$(grep -c '^FAIL' $(AREA_DIR)/area_bad.log)" != 1 ]; then \
	    echo "area report did not refuse the lane with extra hold buffers"; exit 1; fi
	rm -f $(AREA_DIR)/bad/aesc_lane_hold.odb
