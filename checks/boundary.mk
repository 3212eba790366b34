# BOUNDARY TIMING TABLE OF THE INTEGRATION NOTES
# Written from the routed database and the sign-off SPEF, one OpenROAD session
# for each mode and corner. The check target compares and writes nothing.
FINAL_ODB ?= build/flow/6_final.odb
FINAL_SPEF_SLOW ?= build/flow/6_final_slow.spef
FINAL_SPEF_FAST ?= build/flow/6_final_fast.spef
BOUNDARY_DIR ?= build/checks
BOUNDARY_NOTES ?= doc/integration.rst
BOUNDARY_INPUTS = CHECK_ODB=$(FINAL_ODB) CHECK_SPEF_SLOW=$(FINAL_SPEF_SLOW) CHECK_SPEF_FAST=$(FINAL_SPEF_FAST) \
  BOUNDARY_DIR=$(BOUNDARY_DIR) BOUNDARY_NOTES=$(BOUNDARY_NOTES)
BOUNDARY_OPENROAD := openroad -no_init -threads 4 -exit

.PHONY: boundary-table boundary-table-check boundary-table-bad

boundary-table:
	@mkdir -p $(BOUNDARY_DIR)
	set -o pipefail; $(BOUNDARY_INPUTS) $(BOUNDARY_OPENROAD) checks/boundary.tcl 2>&1 | grep -v '^\[INFO' \
	  > $(BOUNDARY_DIR)/boundary.log; status=$$?; grep '^BOUNDARY .*error\|^CHECK' $(BOUNDARY_DIR)/boundary.log; exit $$status

boundary-table-check:
	@mkdir -p $(BOUNDARY_DIR)
	set -o pipefail; $(BOUNDARY_INPUTS) BOUNDARY_COMPARE=1 $(BOUNDARY_OPENROAD) checks/boundary.tcl 2>&1 | grep -v '^\[INFO' \
	  > $(BOUNDARY_DIR)/boundary_check.log; status=$$?; grep '^BOUNDARY .*error\|^FAIL\|^CHECK' $(BOUNDARY_DIR)/boundary_check.log; exit $$status

# The check with the core clock taken away in line_a must fail there, on the
# sample bus, which then has neither a budget nor a timed path
boundary-table-bad:
	@mkdir -p $(BOUNDARY_DIR)
	@log=$(BOUNDARY_DIR)/boundary_bad.log; \
	if $(BOUNDARY_INPUTS) BOUNDARY_COMPARE=1 CHECK_SDC_line_a=tests/cases/flow_clock_removed.sdc \
	    $(BOUNDARY_OPENROAD) checks/boundary.tcl > $$log 2>&1; then \
	  echo "boundary table check passed with the core clock removed"; exit 1; fi; \
	if ! grep -q '^BOUNDARY line_a\.slow error: .*smp_' $$log || grep '^BOUNDARY' $$log | grep 'error' | grep -qv '^BOUNDARY line_a\.'; then \
	  grep '^BOUNDARY .*error\|^CHECK' $$log; echo "boundary table check failed, but not only on line_a"; exit 1; fi; \
	grep '^BOUNDARY .*error\|^CHECK' $$log; echo "boundary table check failed as expected"
