# Reset and configuration runs of the bench at seeds 1 to 12 on the RTL, built with Verilator

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
SEEDS_DIR ?= build/bench_seeds
SEEDS_DESIGN ?= design.json
SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12
SEED_TESTS := reset config
SEEDS_JOBS := 4
SEEDS_TIMEOUT := 600
SEEDS_RTL = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(SEEDS_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
SEEDS_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SEEDS_DESIGN)"))["bench"]["top"])')
SEEDS_TIMESCALE = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SEEDS_DESIGN)"))["bench"]["timescale"])')
SEEDS_SRAM := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x16_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: bench-seeds

# Icarus cannot elaborate the testbench, so the kit cells come from tb/kit_cells.sv.
# Each run is single-threaded and four runs go at once.
bench-seeds:
	rm -rf $(SEEDS_DIR) && mkdir -p $(SEEDS_DIR)
	verilator --binary --timing --threads 1 -j $(SEEDS_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SEEDS_TOP) --timescale $(SEEDS_TIMESCALE) -Mdir $(SEEDS_DIR)/obj \
	  $(SEEDS_RTL) tb/kit_cells.sv $(SEEDS_SRAM) > $(SEEDS_DIR)/build.log 2>&1 \
	  || { echo "bench-seeds: build failed, see $(SEEDS_DIR)/build.log"; exit 1; }
	@for test in $(SEED_TESTS); do for seed in $(SEEDS); do echo "$$test $$seed"; done; done | \
	  xargs -P $(SEEDS_JOBS) -L 1 sh -c \
	  'timeout $(SEEDS_TIMEOUT) $(SEEDS_DIR)/obj/V$(SEEDS_TOP) +test=$$0 +seed=$$1 > $(SEEDS_DIR)/$$0_$$1.log 2>&1; \
	   echo $$? > $(SEEDS_DIR)/$$0_$$1.status'
	@failed=0; \
	for run in $(foreach test,$(SEED_TESTS),$(addprefix $(test)_,$(SEEDS))); do \
	  log=$(SEEDS_DIR)/$$run.log; status=$$(cat $(SEEDS_DIR)/$$run.status 2>/dev/null); \
	  first=$$(grep -m 1 "ERROR" $$log); \
	  if [ "$$status" = 124 ]; then result="FAIL time-out after $(SEEDS_TIMEOUT) s"; \
	  elif [ "$$status" = 0 ] && grep -q "^BENCH PASS" $$log; then result="PASS"; \
	  elif grep -q "^BENCH FAIL" $$log; then result="FAIL $$first"; \
	  else result="FAIL no BENCH line, exit status $$status $$first"; fi; \
	  echo "$$run: $$result"; \
	  case "$$result" in FAIL*) failed=1;; esac; \
	done; \
	if [ $$failed = 1 ]; then echo "bench-seeds: FAIL"; else echo "bench-seeds: PASS"; fi; \
	exit $$failed
