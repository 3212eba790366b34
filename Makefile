# DFTX block: make targets from RTL to the placed design and its checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dftx.toml

include flow/flow.mk

.PHONY: all bench mutants early ci cases cases-check model-check model-repeats model-low-level model-timing-phase \
  model-settled model-drawn model-replay lint signoff

all: place report

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module dftx \
	  $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v 2>&1 | tail -20

# MODEL AND TEST CASES
cases:
	$(PYTHON) model/generate.py

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/generate.py --folder build/cases
	diff -r -q build/cases tests/cases --exclude='flow_*' --exclude='bench_*' --exclude='netsim_*' --exclude='views_*' --exclude='fault_*' --exclude='handoff_*' --exclude='metal_*' --exclude='spares_*'

model-check:
	$(PYTHON) model/reference.py

# Design review R5.1d and R5.1e over the circle
REVIEW_PHASES := 0 15 30 40 45 50 60 75 90 105 120 135 150 165 180 195 210 225 240 255 270 285 300 315 330 345
model-repeats:
	$(PYTHON) model/acquisition_sweep.py --out build/model/repeats --seeds 1 2 3 --phases $(REVIEW_PHASES) \
	  --config-every 64 --processes 2

model-low-level:
	$(PYTHON) model/acquisition_sweep.py --out build/model/low_level --seeds 1 2 3 --phases $(REVIEW_PHASES) \
	  --levels 694 --processes 2

# 32 timing start phases a draw, preset in the accumulator instead of taken from the draw
model-timing-phase:
	$(PYTHON) model/timing_phase_sweep.py --out build/model/timing_phase --seeds 1 2 3 4 5 6 7 8 9 --processes 3

# Settled 256-QAM channels, every decision from symbol 1,501 on judged
model-settled:
	$(PYTHON) model/settled_check.py --processes 4

# Single channels drawn at random within the input conditions, 49 minutes with 3 processes
model-drawn:
	$(PYTHON) model/drawn_sweep.py --out build/model/drawn --count 40000 --processes 4

# The drawn channels that release 1.2 lost after the hand-over to tracking
model-replay:
	$(PYTHON) model/drawn_sweep.py --out build/model/replay --replay --dsp-width 10 14 --processes 4

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: $(BUILD)/3_2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_2_place.odb --out build/signoff/early

# SIGN-OFF
# The whole flow to GDS, the functional ECO on its routed database and release
# 1.2 on the ECO's, with the sign-off command and the project's own checks on
# each release. Each release's sign-off run and own checks start as soon as its
# GDS is built, while the next release builds, and every step runs. The target
# fails at the end if any of them failed.
# The own checks go in lanes side by side, one target at a time in each lane,
# each target with up to four jobs. Only the first lane touches flow targets
# (the bad floorplans). Every view target is in the last lane, since each list
# of changes reads the views of the release before.
SIGNOFF_CONFIGS := dftx dftx_eco1 dftx_eco2
OWN_LANES_dftx := "check-physical check-physical-bad paths bench-bad bench-seeds" "sims" "sim-bad"
OWN_LANES_dftx_eco1 := \
  "eco1-cases-before eco1-cases-after eco1-check-physical eco1-paths eco1-bench-seeds eco1-antenna eco1-antenna-bad" \
  "eco1-sims" "eco1-sim-bad"
OWN_LANES_dftx_eco2 := "eco2-check-physical eco2-paths eco2-bench-seeds eco2-antenna eco2-spares eco2-spares-bad" \
  "eco2-sims" "eco2-sim-bad" \
  "views views-bad eco1-views eco1-views-bad eco1-view-changes eco1-view-changes-bad eco2-views eco2-views-bad \
   eco2-view-changes"
signoff:
	@mkdir -p build; rm -f build/signoff_*.status build/lane_*.failed build/lane_*.log; \
	failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  case $$config in \
	    dftx) gds=$(BUILD)/6_final.gds; lanes=($(OWN_LANES_dftx));; \
	    dftx_eco1) gds=build/eco1/6_final.gds; lanes=($(OWN_LANES_dftx_eco1));; \
	    dftx_eco2) gds=build/eco2/6_final.gds; lanes=($(OWN_LANES_dftx_eco2));; \
	    *) echo "make signoff: no configuration $$config"; exit 1;; \
	  esac; \
	  $(MAKE) --no-print-directory $$gds || { failed="$$failed build:$$config"; break; }; \
	  ( signoff run signoff/$$config.toml > build/signoff_$$config.log 2>&1; echo $$? > build/signoff_$$config.status ) & \
	  for targets in "$${lanes[@]}"; do \
	    lane=$$config-$$(echo $$targets | cut -d' ' -f1); \
	    ( for target in $$targets; do \
	        $(MAKE) --no-print-directory -j4 $$target > build/lane_$$target.log 2>&1 || echo $$target >> build/lane_$$lane.failed; \
	      done ) & \
	  done; \
	done; \
	wait; \
	cat build/lane_*.log 2>/dev/null; \
	failed="$$failed $$(cat build/lane_*.failed 2>/dev/null | tr '\n' ' ')"; \
	for config in $(SIGNOFF_CONFIGS); do \
	  cat build/signoff_$$config.log 2>/dev/null; \
	  [ "$$(cat build/signoff_$$config.status 2>/dev/null)" = 0 ] || failed="$$failed signoff:$$config"; \
	done; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# CONTINUOUS INTEGRATION
ci:
	bash .ci/steps.sh

# PHYSICAL CHECKS
include checks/physical.mk
include checks/sims.mk
include checks/bench_seeds.mk
include checks/views.mk
include checks/handoff.mk
include checks/boundary.mk
include checks/bench_record.mk
include eco/eco.mk
include eco/eco2.mk
