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
	@for case in "square_die:floorplan die aspect 1.0" "utilization_60:starting utilization [0-9.]*% outside"; do \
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

# SPARE CELLS
# The spares against their plan, and the same check on a copy with one spare
# input moved onto a logic net and one dont_touch cleared, which must fail on
# exactly those two.
SPARES_REACH := 110
SPARES_CHECK = CHECK_ODB=$(FINAL_ODB) CHECK_REACH=$(SPARES_REACH) CHECK_SDC=constraints/dftx_line_a.sdc \
  $(CHECK_OPENROAD) checks/spares.tcl

.PHONY: spares spares-bad
spares:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; $(SPARES_CHECK) 2>&1 | tee $(CHECK_LOGS)/spares.log | grep '^spares\|^CHECK\|^FAIL'

spares-bad:
	@mkdir -p $(CHECK_LOGS)
	@log=$(CHECK_LOGS)/spares_bad.log; \
	if CHECK_EDIT=tests/cases/spares_disturbed.tcl $(SPARES_CHECK) > $$log 2>&1; then \
	  grep '^CHECK' $$log; echo "spares-bad: the disturbed spares passed"; exit 1; fi; \
	if [ "$$(grep -c '^FAIL' $$log)" != 2 ] || \
	    ! grep -q '^FAIL spare_c00r00_nand2_1/A is not on its cluster' $$log || \
	    ! grep -q '^FAIL spare_c00r00_inv_2 is not dont_touch' $$log; then \
	  grep '^FAIL\|^CHECK\|rror' $$log; echo "spares-bad: failed, but not on the two disturbed spares"; exit 1; fi; \
	grep '^FAIL' $$log; echo "spares-bad: failed on the disturbed spares, as it must"

# STRICTER ANTENNA READING
# The kit's deck excuses a gate whose net reaches a diode only through a higher
# metal. The copy made here from the kit's deck excuses a net only by a diode on
# that net itself (design review R5.7). The failing case is one inverter whose
# input meets 400 um of Metal1 and no diode.
FINAL_GDS ?= build/flow/6_final.gds
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_DECK = $(CHECK_LOGS)/strict_antenna.drc

$(STRICT_DECK): $(KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@if cmp -s $< $@.new; then echo "the stricter antenna deck is the kit's deck unchanged"; exit 1; fi
	mv $@.new $@

# strict_antenna(GDS, top cell, report). The deck takes a relative report path
# from the GDS's folder, so the path is made absolute.
define strict_antenna
	klayout -b -r $(STRICT_DECK) -rd input=$(1) -rd topcell=$(2) -rd report=$(abspath $(3)).new > $(3).log 2>&1 \
	  || { tail -5 $(3).log; exit 1; }
	mv $(3).new $(3)
endef

.PHONY: antenna antenna-bad
antenna: $(STRICT_DECK)
	$(call strict_antenna,$(FINAL_GDS),dftx,$(CHECK_LOGS)/antenna.lyrdb)
	$(PYTHON) checks/antenna_markers.py $(CHECK_LOGS)/antenna.lyrdb

antenna-bad: $(STRICT_DECK)
	$(PYTHON) tests/cases/flow_antenna_bad.py $(CHECK_LOGS)/antenna_bad.gds
	$(call strict_antenna,$(CHECK_LOGS)/antenna_bad.gds,antenna_bad,$(CHECK_LOGS)/antenna_bad.lyrdb)
	@log=$(CHECK_LOGS)/antenna_bad_markers.log; \
	if $(PYTHON) checks/antenna_markers.py $(CHECK_LOGS)/antenna_bad.lyrdb > $$log 2>&1; then \
	  cat $$log; echo "antenna-bad: the 400 um Metal1 antenna passed"; exit 1; fi; \
	if ! grep -q '^antenna_markers: FAIL the stricter deck marks' $$log; then \
	  cat $$log; echo "antenna-bad: failed, but not on a marker"; exit 1; fi; \
	tail -2 $$log; echo "antenna-bad: failed on the 400 um Metal1 antenna, as it must"
