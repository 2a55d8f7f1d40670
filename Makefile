SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 8
LEVELS := aesc_lane aesc_top

-include flow/flow.mk

.PHONY: test model bench function early floorplan-check signoff

# CI
# The model, the bench on both levels, the lane through placement with its floorplan and constraint checks
# (each seen to refuse a bad input), and both levels' constraints before routing.
test: model function xprop-check xprop-check-bad flow-ci floorplan-check-bad flow-check-bad \
  scan-check-aesc_lane scan-check-bad early

function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.function || exit 1; \
	done

early: $(EARLY_aesc_lane) $(EARLY_aesc_top)
	signoff run signoff/aesc_lane.toml --early $(EARLY_aesc_lane)
	signoff run signoff/aesc_top.toml --early $(EARLY_aesc_top)

# MODEL
model:
	python3 model/check_model.py
	python3 model/schedule.py

# BENCH, LOCAL
bench:
	bash tests/bench/run.sh
