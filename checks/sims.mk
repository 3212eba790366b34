# GATE-LEVEL SIMULATIONS OF THE FINAL NETLIST IN ICARUS

PYTHON ?= python3
FINAL_NETLIST ?= build/flow/6_final.v
FINAL_SDF ?= build/flow/6_final_slow.sdf
FINAL_SDF_FAST ?= build/flow/6_final_fast.sdf
FINAL_DESIGN ?= design.json
NETSIM ?= build/netsim
NETSIM_RUN = $(PYTHON) sim/run_netsim.py --design $(FINAL_DESIGN)

.PHONY: sim-scan sim-reset sim-switchover sim-switchover-fast sim-bad sims

sims: sim-scan sim-reset sim-switchover sim-switchover-fast

sim-scan:
	$(NETSIM_RUN) scan_shift --netlist $(FINAL_NETLIST) --sdf $(FINAL_SDF) --out $(NETSIM)/scan --timeout 1800

sim-reset:
	$(NETSIM_RUN) reset --netlist $(FINAL_NETLIST) --sdf $(FINAL_SDF) --out $(NETSIM)/reset --timeout 1800

sim-switchover:
	$(NETSIM_RUN) switchover --netlist $(FINAL_NETLIST) --sdf $(FINAL_SDF) --out $(NETSIM)/switchover --timeout 7200

# The shortest line clock phase comes from the gap between the two sides of the
# multiplexer, which shrinks with faster cells, so the run is repeated on fast delays.
sim-switchover-fast:
	$(NETSIM_RUN) switchover --netlist $(FINAL_NETLIST) --sdf $(FINAL_SDF_FAST) --out $(NETSIM)/switchover_fast --timeout 7200

# BAD INPUTS
# Each run must fail, and for the reason that its bad input plants. The skipped FIFO word
# leaves every frame well formed, so only the payload check can see it.
sim-bad:
	@mkdir -p $(NETSIM)
	@( $(NETSIM_RUN) scan_shift --netlist $(FINAL_NETLIST) --sdf $(FINAL_SDF) --out $(NETSIM)/bad_scan \
	    --edit tests/cases/netsim_scan_enable_tied.py > $(NETSIM)/bad_scan.log 2>&1; \
	    echo $$? > $(NETSIM)/bad_scan.status ) & \
	( $(NETSIM_RUN) reset --netlist $(FINAL_NETLIST) --sdf $(FINAL_SDF) --out $(NETSIM)/bad_reset \
	    --edit tests/cases/netsim_reset_strobe_unreset.py > $(NETSIM)/bad_reset.log 2>&1; \
	    echo $$? > $(NETSIM)/bad_reset.status ) & \
	( $(NETSIM_RUN) switchover --netlist $(FINAL_NETLIST) --sdf $(FINAL_SDF) --out $(NETSIM)/bad_switchover \
	    --plusargs "$$(cat tests/cases/netsim_switchover_fast_ref_b.args)" --timeout 3600 \
	    > $(NETSIM)/bad_switchover.log 2>&1; echo $$? > $(NETSIM)/bad_switchover.status ) & \
	( $(NETSIM_RUN) switchover --netlist $(FINAL_NETLIST) --sdf $(FINAL_SDF) --out $(NETSIM)/bad_fifo_word \
	    --edit tests/cases/netsim_fifo_word_skipped.py --timeout 7200 \
	    > $(NETSIM)/bad_fifo_word.log 2>&1; echo $$? > $(NETSIM)/bad_fifo_word.status ) & \
	wait
	@failed=0; \
	for run in "scan:chain 3 broken" "reset:frm_strobe is" "switchover:phase of" "fifo_word:channel 3 payload: 2 symbols lost"; do \
	  name=$${run%%:*}; reason=$${run#*:}; log=$(NETSIM)/bad_$$name.log; \
	  tail -1 $$log; \
	  if [ "$$(cat $(NETSIM)/bad_$$name.status 2>/dev/null)" = 0 ]; then echo "sim-bad: $$name passed on its bad input"; failed=1; \
	  elif ! grep -q "FAIL" $$log || ! grep -q "$$reason" $$log; then echo "sim-bad: $$name failed, but not with '$$reason'"; failed=1; \
	  else echo "sim-bad: $$name failed as it must"; fi; \
	done; \
	exit $$failed

# BENCH BAD INPUT
# The patch makes the gain wrap at 4.0 instead of holding, so the weak channel of the
# reset run must fail. The bench is built with Verilator from a patched copy of the RTL.
BENCH_BAD := build/bench_bad
BENCH_BAD_JOBS := 4
BENCH_BAD_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_BAD_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_BAD_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_BAD_TIMESCALE = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
BENCH_BAD_SRAM := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x16_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: bench-bad
bench-bad:
	rm -rf $(BENCH_BAD) && mkdir -p $(BENCH_BAD)
	cp -r rtl $(BENCH_BAD)/rtl
	patch -s -d $(BENCH_BAD) -p1 < tests/cases/bench_gain_wrap.patch
	verilator --binary --timing --threads 1 -j $(BENCH_BAD_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_BAD_TOP) --timescale $(BENCH_BAD_TIMESCALE) -Mdir $(BENCH_BAD)/obj \
	  $(addprefix $(BENCH_BAD)/,$(BENCH_BAD_RTL)) $(BENCH_BAD_FILES) tb/kit_cells.sv $(BENCH_BAD_SRAM) \
	  > $(BENCH_BAD)/build.log 2>&1 || { echo "bench-bad: build failed, see $(BENCH_BAD)/build.log"; exit 1; }
	@timeout 600 $(BENCH_BAD)/obj/V$(BENCH_BAD_TOP) +test=reset +seed=1 > $(BENCH_BAD)/reset.log 2>&1; \
	status=$$?; grep -m 3 "ERROR" $(BENCH_BAD)/reset.log; grep "^BENCH" $(BENCH_BAD)/reset.log; \
	if [ $$status = 124 ]; then echo "bench-bad: the reset run timed out"; exit 1; \
	elif ! grep -q "^BENCH FAIL" $(BENCH_BAD)/reset.log; then echo "bench-bad: the reset run did not fail"; exit 1; \
	elif ! grep -q "ERROR weak channel" $(BENCH_BAD)/reset.log; then echo "bench-bad: the reset run failed, but not on the weak channel"; exit 1; \
	else echo "bench-bad: the reset run failed as it must"; fi
