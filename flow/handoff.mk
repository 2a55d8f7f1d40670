# HAND-OFF VIEWS
# Every view of both levels from the final databases, into $(BUILD_ROOT)/handoff/LEVEL. Each level's folder is
# made afresh, so that no view of an earlier database is left beside the new ones, and the target fails when
# any view cannot be made or read back.
HANDOFF = $(BUILD_ROOT)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_THREADS ?= 3
handoff_openroad = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
.PHONY: handoff handoff-aesc_lane handoff-aesc_top handoff-bad pin-table pin-table-bad clock-table clock-table-bad

handoff: handoff-aesc_lane handoff-aesc_top

# Constraints by mode, then the read-back of every view in one session per mode
define handoff_constraints
	for mode in func shift; do \
	  LEVEL=$(1) MODE=$$mode OUTPUT=$(HANDOFF)/$(1)/$(1).$$mode.sdc ODB=$(BUILD_ROOT)/$(1)/final.odb \
	    SPEF=$(BUILD_ROOT)/$(1)/final.spef LANE_VIEWS=$(HANDOFF)/aesc_lane \
	    $(handoff_openroad) flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/$(1)_constraints_$$mode.log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/$(1)_constraints_$$mode.log; exit 1; }; \
	  grep "^handoff " $(HANDOFF_LOGS)/$(1)_constraints_$$mode.log; \
	done
endef

define handoff_check
	for mode in func shift; do \
	  LEVEL=$(1) MODE=$$mode VIEWS=$(HANDOFF)/$(1) LANE_VIEWS=$(HANDOFF)/aesc_lane \
	    $(handoff_openroad) flow/handoff/check_views.tcl > $(HANDOFF_LOGS)/$(1)_check_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(handoff|HANDOFF)" $(HANDOFF_LOGS)/$(1)_check_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(HANDOFF_LOGS)/$(1)_check_$$mode.log; exit 1; fi; \
	done
	python3 flow/handoff/notes.py $(1) $(HANDOFF)/$(1) $(BUILD_ROOT)/$(1) $(HANDOFF_LOGS)
endef

# The lane's abstract and timing views are the ones that the top was built and signed off on, so they are
# copied, never written again.
handoff-aesc_lane:
	rm -rf $(HANDOFF)/aesc_lane $(HANDOFF_LOGS)/aesc_lane_*
	mkdir -p $(HANDOFF)/aesc_lane $(HANDOFF_LOGS)
	cp $(BUILD_ROOT)/aesc_lane/final.gds $(HANDOFF)/aesc_lane/aesc_lane.gds
	cp $(BUILD_ROOT)/aesc_lane/final.v $(HANDOFF)/aesc_lane/aesc_lane.v
	cp $(BUILD_ROOT)/aesc_lane/final.spef $(HANDOFF)/aesc_lane/aesc_lane.spef
	cp $(LANE_VIEW_FILES) $(HANDOFF)/aesc_lane/
	$(call handoff_constraints,aesc_lane)
	$(call handoff_check,aesc_lane)

# The top's GDS is checked for the merged lane before it is copied. Its timing views are written one corner a
# session, with the lane's views of the same corner.
handoff-aesc_top: handoff-aesc_lane
	rm -rf $(HANDOFF)/aesc_top $(HANDOFF_LOGS)/aesc_top_*
	mkdir -p $(HANDOFF)/aesc_top $(HANDOFF_LOGS)
	python3 flow/handoff/check_gds.py $(BUILD_ROOT)/aesc_top/final.gds $(HANDOFF)/aesc_lane/aesc_lane.gds \
	  > $(HANDOFF_LOGS)/aesc_top_gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_LOGS)/aesc_top_gds.log; exit $$status
	cp $(BUILD_ROOT)/aesc_top/final.gds $(HANDOFF)/aesc_top/aesc_top.gds
	cp $(BUILD_ROOT)/aesc_top/final.v $(HANDOFF)/aesc_top/aesc_top.v
	cp $(BUILD_ROOT)/aesc_top/final.spef $(HANDOFF)/aesc_top/aesc_top.spef
	OUTPUT=$(HANDOFF)/aesc_top/aesc_top.lef ODB=$(BUILD_ROOT)/aesc_top/final.odb LANE_LEF=$(HANDOFF)/aesc_lane/aesc_lane.lef \
	  $(handoff_openroad) flow/handoff/abstract.tcl > $(HANDOFF_LOGS)/aesc_top_abstract.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/aesc_top_abstract.log; exit 1; }
	grep "^handoff " $(HANDOFF_LOGS)/aesc_top_abstract.log
	for corner in ss ff tt; do \
	  CORNER=$$corner OUTPUT=$(HANDOFF)/aesc_top/aesc_top_$$corner.lib WORK=$(HANDOFF_LOGS) ODB=$(BUILD_ROOT)/aesc_top/final.odb \
	    SPEF=$(BUILD_ROOT)/aesc_top/final.spef LANE_VIEWS=$(HANDOFF)/aesc_lane \
	    $(handoff_openroad) flow/handoff/timing_model.tcl > $(HANDOFF_LOGS)/aesc_top_model_$$corner.log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/aesc_top_model_$$corner.log; exit 1; }; \
	  grep "^handoff " $(HANDOFF_LOGS)/aesc_top_model_$$corner.log; \
	done
	$(call handoff_constraints,aesc_top)
	$(call handoff_check,aesc_top)

# Each must-fail case runs a hand-off check on a broken input and passes only if the check refuses it, for
# that reason: the top's GDS with the lane cell emptied, and the lane's function constraints with a port
# that matches nothing.
HANDOFF_BAD = $(HANDOFF)/bad
handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/aesc_lane
	python3 flow/handoff/check_gds.py --bad empty_lane $(BUILD_ROOT)/aesc_top/final.gds $(BUILD_ROOT)/aesc_lane/final.gds \
	  > $(HANDOFF_BAD)/gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_BAD)/gds.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^GDS FAIL cell aesc_lane in .* is empty" $(HANDOFF_BAD)/gds.log; then \
	    echo "GDS check did not refuse the empty lane cell"; exit 1; fi
	for file in aesc_lane.lef aesc_lane_ss.lib aesc_lane_ff.lib aesc_lane_tt.lib aesc_lane.v; do \
	  ln -s $(abspath $(HANDOFF))/aesc_lane/$$file $(HANDOFF_BAD)/aesc_lane/$$file || exit 1; \
	done
	cp $(HANDOFF)/aesc_lane/aesc_lane.func.sdc $(HANDOFF_BAD)/aesc_lane/
	echo 'set_input_delay 100 -clock clk [get_ports llr_data_missing]' >> $(HANDOFF_BAD)/aesc_lane/aesc_lane.func.sdc
	LEVEL=aesc_lane MODE=func VIEWS=$(HANDOFF_BAD)/aesc_lane LANE_VIEWS=$(HANDOFF_BAD)/aesc_lane \
	  $(handoff_openroad) flow/handoff/check_views.tcl > $(HANDOFF_BAD)/check.log 2>&1; \
	  status=$$?; grep -E "^(handoff|HANDOFF)" $(HANDOFF_BAD)/check.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^handoff aesc_lane func FAIL constraints: .*llr_data_missing" $(HANDOFF_BAD)/check.log; then \
	    echo "view check did not refuse the unmatched port"; exit 1; fi

# PIN TABLE
# The integration notes' pin table, from the top's hand-off abstract
pin-table:
	python3 flow/handoff/pin_table.py $(HANDOFF)/aesc_top/aesc_top.lef doc/top_pins.rst

# A copy of the abstract with clk moved off the edge must be refused, for that pin.
PIN_TABLE_BAD = $(HANDOFF)/pin_table_bad
pin-table-bad:
	rm -rf $(PIN_TABLE_BAD)
	mkdir -p $(PIN_TABLE_BAD)
	sed '/^  PIN clk$$/,/^  END clk$$/s/RECT  \([0-9.]*\) 0 /RECT  \1 5.0 /' $(HANDOFF)/aesc_top/aesc_top.lef > $(PIN_TABLE_BAD)/aesc_top.lef
	python3 flow/handoff/pin_table.py $(PIN_TABLE_BAD)/aesc_top.lef $(PIN_TABLE_BAD)/top_pins.rst > $(PIN_TABLE_BAD)/pin_table.log 2>&1; \
	  status=$$?; cat $(PIN_TABLE_BAD)/pin_table.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^pin_table: pin clk does not lie on exactly one edge" $(PIN_TABLE_BAD)/pin_table.log; then \
	    echo "pin table did not refuse the pin off the edge"; exit 1; fi

# CLOCK TABLE
# The clock tree note's arrival tables, from the flat timing logs. CLOCK_RUN names the runs whose databases
# the logs timed, such as "route-7 on the lane of route-6", for the table's caption.
CLOCK_LOGS = $(foreach corner,ss ff,$(foreach mode,func shift,$(CHECKS)/flat_$(corner)_$(mode).log))
CLOCK_RUN ?=
clock-table:
	python3 flow/checks/clock_table.py --run "$(CLOCK_RUN)" --output doc/clock_arrivals.rst $(CLOCK_LOGS)

# A copy of the logs with one lane's arrival line cut short must be refused, for that line.
CLOCK_TABLE_BAD = $(CHECKS)/clock_table_bad
clock-table-bad:
	rm -rf $(CLOCK_TABLE_BAD)
	mkdir -p $(CLOCK_TABLE_BAD)
	cp $(CLOCK_LOGS) $(CLOCK_TABLE_BAD)/
	sed -i '/^arrival ss func nominal g_lane\[3\] /s/ srams min .*//' $(CLOCK_TABLE_BAD)/flat_ss_func.log
	python3 flow/checks/clock_table.py --run "a broken log" --output $(CLOCK_TABLE_BAD)/clock_arrivals.rst $(CLOCK_TABLE_BAD)/flat_*.log \
	  > $(CLOCK_TABLE_BAD)/clock_table.log 2>&1; \
	  status=$$?; cat $(CLOCK_TABLE_BAD)/clock_table.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^clock_table: FAIL unparsed arrival line [0-9]* of .*flat_ss_func.log: arrival ss func nominal g_lane\[3\]" \
	    $(CLOCK_TABLE_BAD)/clock_table.log; then \
	    echo "clock table did not refuse the broken arrival line"; exit 1; fi

# HAND-OFF FIGURES
# The integration notes' figures of the handed-over build, from both levels' NOTES and sign-off reports, the flat
# timing logs and the top's scan trace. HANDOFF_RUN names the build for the text, such as "the record build clean-4
# (hand-off handoff-4)".
.PHONY: handoff-figures handoff-figures-bad
HANDOFF_RUN ?=
handoff-figures:
	python3 flow/handoff/figures.py --run "$(HANDOFF_RUN)" --handoff $(HANDOFF) --signoff $(BUILD_ROOT)/signoff \
	  --checks $(CHECKS) --output doc/handoff_figures.rst

# A copy of the top's NOTES with the SS slew at clk cut short must be refused, for that line.
HANDOFF_FIGURES_BAD = $(HANDOFF)/figures_bad
handoff-figures-bad:
	rm -rf $(HANDOFF_FIGURES_BAD)
	for level in aesc_top aesc_lane; do \
	  mkdir -p $(HANDOFF_FIGURES_BAD)/$$level && \
	  ln -s $(abspath $(HANDOFF))/$$level/$$level.gds $(HANDOFF_FIGURES_BAD)/$$level/$$level.gds || exit 1; \
	done
	cp $(HANDOFF)/aesc_lane/NOTES $(HANDOFF_FIGURES_BAD)/aesc_lane/
	sed 's/^\(- ss: slew at the clk port [0-9.]*\) ps rising.*/\1/' $(HANDOFF)/aesc_top/NOTES > $(HANDOFF_FIGURES_BAD)/aesc_top/NOTES
	python3 flow/handoff/figures.py --run "a broken NOTES" --handoff $(HANDOFF_FIGURES_BAD) --signoff $(BUILD_ROOT)/signoff \
	  --checks $(CHECKS) --output $(HANDOFF_FIGURES_BAD)/handoff_figures.rst > $(HANDOFF_FIGURES_BAD)/figures.log 2>&1; \
	  status=$$?; cat $(HANDOFF_FIGURES_BAD)/figures.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^handoff figures: FAIL unparsed figure at line [0-9]* of .*NOTES: ss: slew at the clk port" \
	    $(HANDOFF_FIGURES_BAD)/figures.log; then \
	    echo "hand-off figures did not refuse the broken slew line"; exit 1; fi
