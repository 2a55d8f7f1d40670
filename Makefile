SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 8
LEVELS := aesc_lane aesc_top

-include flow/flow.mk

.PHONY: test model bench function early floorplan-check signoff signoff-runs own-checks

# CI
# The model, the bench with coverage and mutants on both levels, the lane through placement with its floorplan and constraint checks
# (each seen to refuse a bad input), and both levels' constraints before routing.
test: model function xprop-check xprop-check-bad flow-ci floorplan-check-bad flow-check-bad \
  scan-check-aesc_lane scan-check-bad early

# The bench, its coverage and the mutants: about 25 minutes for both levels.
function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function || exit 1; \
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

# SIGN-OFF
# Both levels from the sources: the lane to GDS, its views from the routed lane, the top to GDS, then the
# sign-off command on each level and the project's own checks. Every step runs; the target fails at the end
# if any did.
signoff:
	$(MAKE) final-aesc_lane
	$(MAKE) LANE_VIEWS_STAGE=final views-aesc_lane
	$(MAKE) LANE_VIEWS_STAGE=final final-aesc_top
	status=0; $(MAKE) signoff-runs || status=1; $(MAKE) -k own-checks || status=1; exit $$status

signoff-runs:
	status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level > build/signoff_$$level.log 2>&1 || status=1; \
	  tail -1 build/signoff_$$level.log; \
	done; exit $$status

own-checks: xprop-check xprop-check-bad scan-check-aesc_lane scan-check-aesc_top scan-check-bad \
  clock-report-aesc_lane clock-report-aesc_top clock-report-bad flat-timing flat-timing-bad
