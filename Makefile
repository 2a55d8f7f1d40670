SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 8
LEVELS := aesc_lane aesc_top

-include flow/flow.mk

.PHONY: test model bench function early floorplan-check signoff

# CI
test: model function

function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.function || exit 1; \
	done

early:
	signoff run signoff/aesc_lane.toml --early $(EARLY_aesc_lane)
	signoff run signoff/aesc_top.toml --early $(EARLY_aesc_top)

# MODEL
model:
	python3 model/check_model.py
	python3 model/schedule.py

# BENCH, LOCAL
bench:
	bash tests/bench/run.sh
