# DFTX block: make targets from RTL to the placed design and its checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dftx.toml

include flow/flow.mk

.PHONY: all bench mutants early ci cases cases-check model-check model-repeats model-low-level model-timing-phase \
  model-settled model-drawn model-replay model-pullin model-slip model-slip-replay model-trims lint signoff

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

# Single channels drawn at random within the input conditions, 38 minutes with 4 processes
model-drawn:
	$(PYTHON) model/drawn_sweep.py --out build/model/drawn --count 40000 --processes 4

# theta and the gain set off at symbol 513 of 40 drawn 256-QAM channels, 35 cells; exits 1 when any is lost
model-pullin:
	$(PYTHON) model/pullin_sweep.py --out build/model/pullin --processes 4

# The drawn channels that release 1.2 lost after the hand-over to tracking
model-replay:
	$(PYTHON) model/drawn_sweep.py --out build/model/replay --replay --dsp-width 10 14 --processes 4

# Drawn channels whose first two samples are configuration words, judged on the lock after the slip
model-slip:
	$(PYTHON) model/slip_sweep.py --out build/model/slip --count 20000 --processes 4

# The draws that the slip test without its margin loses
model-slip-replay:
	$(PYTHON) model/slip_sweep.py --out build/model/slip_replay --replay --dsp-width 10 14 --processes 4

# Drawn channels with INCREMENT trimmed 80 to 100 ppm off the sent rate from symbol 1,600 on
model-trims:
	$(PYTHON) model/trim_sweep.py --out build/model/trims --count 2000 --dsp-width 10 14 --processes 4

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: $(BUILD)/3_2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_2_place.odb --out build/signoff/early

# SIGN-OFF
# The whole flow to GDS, then the sign-off command and the project's own checks
# side by side. The own checks go in lanes, one target at a time in each lane and
# up to four jobs a target. Only the first lane touches flow targets (the bad
# floorplans). Every step runs, and the target fails at the end if any failed.
OWN_LANES := "check-physical check-physical-bad paths bench-bad bench-seeds antenna antenna-bad spares spares-bad" \
  "sims" "sim-bad" "views views-bad"
signoff:
	@mkdir -p build; rm -f build/signoff_dftx.status build/lane_*.failed build/lane_*.log
	$(MAKE) --no-print-directory final
	@( signoff run $(SIGNOFF_CONFIG) > build/signoff_dftx.log 2>&1; echo $$? > build/signoff_dftx.status ) & \
	for targets in $(OWN_LANES); do \
	  lane=$$(echo $$targets | cut -d' ' -f1); \
	  ( for target in $$targets; do \
	      $(MAKE) --no-print-directory -j4 $$target > build/lane_$$target.log 2>&1 || echo $$target >> build/lane_$$lane.failed; \
	    done ) & \
	done; \
	wait; \
	cat build/lane_*.log 2>/dev/null; \
	failed="$$(cat build/lane_*.failed 2>/dev/null | tr '\n' ' ')"; \
	cat build/signoff_dftx.log 2>/dev/null; \
	[ "$$(cat build/signoff_dftx.status 2>/dev/null)" = 0 ] || failed="$$failed signoff:dftx"; \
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
