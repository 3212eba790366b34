# PHYSICAL CHECKS ON THE FINAL DATABASE
# CHECK_ESTIMATE=1 with an empty SPEF variable estimates parasitics from
# placement, for a database that has not been routed yet.
FINAL_ODB ?= build/flow/6_final.odb
# Maximum RC at the slow corner and minimum at the fast one, as the sign-off extracts them
FINAL_SPEF_SLOW ?= build/flow/6_final_slow.spef
FINAL_SPEF_FAST ?= build/flow/6_final_fast.spef
CHECK_ESTIMATE ?=
CHECK_LOGS := build/checks
CHECK_OPENROAD := openroad -no_init -threads 4 -exit
CHECK_INPUTS := CHECK_ODB=$(FINAL_ODB) CHECK_ESTIMATE=$(CHECK_ESTIMATE)

.PHONY: check-physical check-clock-tree check-clock-gating check-outline check-physical-bad

check-physical: check-clock-tree check-clock-gating check-outline

check-clock-tree:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; $(CHECK_INPUTS) CHECK_SPEF=$(FINAL_SPEF_SLOW) \
	  $(CHECK_OPENROAD) checks/clock_tree.tcl 2>&1 | tee $(CHECK_LOGS)/clock_tree.log | grep -v '^\[INFO'

check-clock-gating:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; $(CHECK_INPUTS) CHECK_SPEF_SLOW=$(FINAL_SPEF_SLOW) CHECK_SPEF_FAST=$(FINAL_SPEF_FAST) \
	  $(CHECK_OPENROAD) checks/clock_gating.tcl 2>&1 | tee $(CHECK_LOGS)/clock_gating.log | sed -n '/^SUMMARY/,$$p'

check-outline:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; CHECK_ODB=$(FINAL_ODB) CHECK_SETTINGS=flow/settings.tcl \
	  $(CHECK_OPENROAD) checks/outline.tcl 2>&1 | tee $(CHECK_LOGS)/outline.log | grep -v '^\[INFO'

# Each check on a bad input, which must fail for the reason the case sets up:
# a register hung on the clock root shows up as the earliest sink, a free
# test_mode leaves both test muxes without a check in shift, and a square die and
# a floorplan drawn at 60% are each rejected, and the supply stage refuses rail
# straps left at the lattice's first position, where pdngen adds one of its own.
check-physical-bad: $(BAD_FLOORPLANS)
	@mkdir -p $(CHECK_LOGS)
	@if $(CHECK_INPUTS) CHECK_SPEF=$(FINAL_SPEF_SLOW) CHECK_EDIT=tests/cases/flow_clock_pin_on_root.tcl \
	    $(CHECK_OPENROAD) checks/clock_tree.tcl > $(CHECK_LOGS)/clock_tree_bad.log 2>&1; then \
	  echo "clock tree check passed on tests/cases/flow_clock_pin_on_root.tcl"; exit 1; fi; \
	moved=$$(sed -n 's/^CLK of \(.*\) moved onto .*/\1/p' $(CHECK_LOGS)/clock_tree_bad.log | head -1); \
	if [ -z "$$moved" ] || ! grep -A1 '^core_clk earliest sinks' $(CHECK_LOGS)/clock_tree_bad.log | grep -qF "$$moved/CLK"; then \
	  echo "clock tree check failed, but not on the moved register"; exit 1; fi; \
	grep -A1 '^core_clk earliest sinks' $(CHECK_LOGS)/clock_tree_bad.log | tail -1; \
	tail -1 $(CHECK_LOGS)/clock_tree_bad.log
	@if $(CHECK_INPUTS) CHECK_SPEF_SLOW=$(FINAL_SPEF_SLOW) CHECK_MODES=shift CHECK_CORNERS=slow \
	    CHECK_SDC_shift=tests/cases/flow_shift_test_mode_free.sdc \
	    $(CHECK_OPENROAD) checks/clock_gating.tcl > $(CHECK_LOGS)/clock_gating_bad.log 2>&1; then \
	  echo "clock gating check passed on tests/cases/flow_shift_test_mode_free.sdc"; exit 1; fi; \
	if ! grep -q '^shift .*u_line_clock_mux.u_test_mux .*FAIL *S changes' $(CHECK_LOGS)/clock_gating_bad.log; then \
	  echo "clock gating check failed, but not on the line test mux select"; exit 1; fi; \
	grep '^shift .* FAIL ' $(CHECK_LOGS)/clock_gating_bad.log; \
	tail -1 $(CHECK_LOGS)/clock_gating_bad.log
	@for case in "square_die:floorplan die aspect 1.0" "utilization_60:starting utilization 6"; do \
	  name=$${case%%:*}; reason=$${case#*:}; log=$(CHECK_LOGS)/outline_bad_$$name.log; \
	  if CHECK_ODB=$(FINAL_ODB) CHECK_SETTINGS=flow/settings.tcl CHECK_FLOORPLAN=build/flow/bad/$$name.odb \
	      $(CHECK_OPENROAD) checks/outline.tcl > $$log 2>&1; then \
	    echo "outline check passed on the $$name floorplan"; exit 1; fi; \
	  if ! tail -1 $$log | grep -q "FAIL: .*$$reason"; then \
	    echo "outline check failed on the $$name floorplan, but not on '$$reason'"; tail -1 $$log; exit 1; fi; \
	  tail -1 $$log; \
	done
	@if SETTINGS_EDIT=tests/cases/flow_rail_shift_0.tcl PDN_ODB=build/flow/bad/rail_shift_0.odb \
	    $(CHECK_OPENROAD) flow/pdn.tcl > $(CHECK_LOGS)/pdn_bad_rail_shift_0.log 2>&1; then \
	  echo "supply stage passed with the rail straps unshifted"; exit 1; fi; \
	if ! grep -q "FAIL .* off the straps' lattice" $(CHECK_LOGS)/pdn_bad_rail_shift_0.log; then \
	  echo "supply stage failed with the rail straps unshifted, but not on the lattice"; \
	  tail -3 $(CHECK_LOGS)/pdn_bad_rail_shift_0.log; exit 1; fi; \
	grep "^off the lattice\|FAIL" $(CHECK_LOGS)/pdn_bad_rail_shift_0.log
	@echo "every physical check failed on its bad input"

# PATH REPORT
# The worst setup path of each mode at the slow corner, the worst hold path at the
# fast one, and the worst slack of the sample bus and the frame bus, for the run record.
# The timing verdict is the sign-off's; this is its excerpt in OpenSTA's own lines.
.PHONY: paths
paths:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; CHECK_ODB=$(FINAL_ODB) CHECK_SPEF_SLOW=$(FINAL_SPEF_SLOW) CHECK_SPEF_FAST=$(FINAL_SPEF_FAST) \
	  $(CHECK_OPENROAD) checks/paths.tcl 2>&1 | grep -v '^\[INFO' > $(CHECK_LOGS)/paths.rpt; \
	status=$$?; grep '^PATHS .* slack\|^CHECK' $(CHECK_LOGS)/paths.rpt; exit $$status
