# Testbench with the bus record bound in, for replaying a run in the reference model

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
RECORD_DIR := build/bench_record
RECORD_RUN ?= +test=reset_early +seed=3
RECORD_JOBS := 3
# Another copy's design.json can be named, with the copy's own tb/bus_record.sv
RECORD_DESIGN ?= design.json
RECORD_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(RECORD_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
RECORD_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(RECORD_DESIGN)"))["bench"]["top"])')
RECORD_TIMESCALE = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(RECORD_DESIGN)"))["bench"]["timescale"])')
RECORD_SRAM := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x16_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: bench-record

# The bus record stays out of design.json, because the sign-off's bench must not write files.
bench-record: $(RECORD_DESIGN)
	rm -rf $(RECORD_DIR) && mkdir -p $(RECORD_DIR)
	verilator --binary --timing --threads 1 -j $(RECORD_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(RECORD_TOP) --timescale $(RECORD_TIMESCALE) -Mdir $(RECORD_DIR)/obj \
	  $(RECORD_FILES) tb/kit_cells.sv $(RECORD_SRAM) $(dir $(RECORD_DESIGN))tb/bus_record.sv > $(RECORD_DIR)/build.log 2>&1 \
	  || { echo "bench-record: build failed, see $(RECORD_DIR)/build.log"; exit 1; }
	$(RECORD_DIR)/obj/V$(RECORD_TOP) $(RECORD_RUN) +bus_record=$(RECORD_DIR)/bus.hex > $(RECORD_DIR)/run.log 2>&1
	@grep "^BENCH" $(RECORD_DIR)/run.log
	@echo "bench-record: $(RECORD_DIR)/bus.hex, $$(wc -l < $(RECORD_DIR)/bus.hex) core edges"
