SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 8
LEVELS := aesc_lane aesc_top

-include flow/flow.mk
-include flow/handoff.mk
-include flow/checks.mk

.PHONY: test ci lane-ci lane-global-place top-early top-synthesis model bench function function-aesc_lane function-aesc_top
.PHONY: early early-aesc_lane early-aesc_top floorplan-check signoff signoff-runs own-checks

# CI
# The model, the bench with coverage and mutants on both levels, the lane through placement with its floorplan,
# constraint and scan checks (each seen to refuse a bad input), and both levels' constraints before routing.
# Each level's function checks and the lane's flow run side by side, with the job count and every tool's
# threads fixed so that a run repeats.
TEST_JOBS = 8
FUNCTION_CORES_aesc_lane = 4
FUNCTION_CORES_aesc_top = 8
EARLY_CORES = 3
test:
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=target $(CI_SETTINGS) ci

ci: model function xprop-check xprop-check-bad lane-ci

# A stage hands its ORFS steps to one make as goals, which -j would start side by side. The stages are therefore
# built by a make of their own with one job, and the checks wait for them.
lane-ci: lane-global-place .WAIT scan-checks flow-ci floorplan-check-bad flow-check-bad early-aesc_lane top-early

lane-global-place:
	$(MAKE) --no-print-directory -j1 $(GLOBAL_PLACED_ODB)

top-early: top-synthesis .WAIT early-aesc_top

top-synthesis:
	$(MAKE) --no-print-directory -j1 $(EARLY_aesc_top)

function: function-aesc_lane function-aesc_top

function-aesc_lane function-aesc_top: function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES_$*) --out build/signoff/$*.function

early: early-aesc_lane early-aesc_top

early-aesc_lane: $(EARLY_aesc_lane)
	signoff run signoff/aesc_lane.toml --early $(EARLY_aesc_lane) -j $(EARLY_CORES)

early-aesc_top: $(EARLY_aesc_top)
	signoff run signoff/aesc_top.toml --early $(EARLY_aesc_top) -j $(EARLY_CORES)

# MODEL
model:
	python3 model/check_model.py
	python3 model/schedule.py

# BENCH, LOCAL
bench:
	bash tests/bench/run.sh

# SIGN-OFF
# Both levels from the sources: the lane to GDS, its views from the routed lane, then the lane's sign-off side
# by side with the top's build, and the top's sign-off side by side with the project's own checks. Every step
# runs; the target fails at the end if any did. SIGNOFF_ARGS=--record writes the runs' figures to the record, which a
# release run, one level at a time after it, is compared with.
# The top's sign-off reads the lane's finished run (levels, and each lane's power), so it starts only after it,
# also where the top's database is already built.
SIGNOFF_JOBS_aesc_lane = 4
SIGNOFF_JOBS_aesc_top = 10
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) -j1 final-aesc_lane
	$(MAKE) -j1 LANE_VIEWS_STAGE=final views-aesc_lane
	status=0; \
	$(MAKE) -j2 -k LANE_VIEWS_STAGE=final signoff-aesc_lane top-build || status=1; \
	$(MAKE) -j2 -k signoff-aesc_top own-checks || status=1; \
	exit $$status

top-build:
	$(MAKE) -j1 final-aesc_top

top-signoff:
	$(MAKE) -j1 final-aesc_top
	$(MAKE) -j2 -k signoff-aesc_top own-checks

signoff-runs: signoff-aesc_lane signoff-aesc_top

.PHONY: release release-aesc_lane release-aesc_top
release: release-aesc_lane .WAIT release-aesc_top

release-aesc_lane release-aesc_top: release-%:
	mkdir -p build/signoff
	signoff run signoff/$*.toml --release --out build/signoff/$*.release -j $(SIGNOFF_JOBS_$*) > build/release_$*.log 2>&1; \
	  status=$$?; tail -1 build/release_$*.log; exit $$status

.PHONY: signoff-aesc_lane signoff-aesc_top top-build top-signoff
signoff-aesc_lane signoff-aesc_top: signoff-%:
	mkdir -p build/signoff
	signoff run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_ARGS) > build/signoff_$*.log 2>&1; \
	  status=$$?; tail -1 build/signoff_$*.log; exit $$status

own-checks: xprop-check xprop-check-bad scan-check-aesc_lane scan-check-aesc_top scan-check-bad \
  clock-report-aesc_lane clock-report-aesc_top clock-report-bad flat-timing flat-timing-bad \
  area-report area-report-bad floorplan-check-top floorplan-check-top-bad
