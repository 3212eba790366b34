# RELEASE 1.2 ON RELEASE 1.1'S ROUTED DATABASE
# No function changes. The functional ECO's cells are placed again with release
# 1.0's cells held, two repair rounds follow on the sign-off's extraction, and
# spare cells go into free sites last, so that no repair ever sees them.

ECO2 := build/eco2
ECO2_SOURCE := $(ECO2)/src
ECO2_CONFIG := signoff/dftx_eco2.toml
ECO2_OPENROAD = SETTINGS_EDIT=eco/eco2_settings.tcl /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -threads 4 -exit
ECO2_ROUTE_OPENROAD = SETTINGS_EDIT=eco/eco2_settings.tcl /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -threads 8 -exit

.PHONY: eco2 eco2-final eco2-source eco2-frozen-except

# PATCHED COPY
# The same patches as release 1.1, in a copy of its own, so that the two
# configurations' faults never patch one folder at once
$(ECO2)/source.hash: $(ECO)/source.hash FORCE
	$(hash)
$(ECO2_SOURCE)/design.json: $(ECO2)/source.hash
	$(call eco_copy,$(ECO2_SOURCE),$(ECO_PATCHES))
eco2-source: $(ECO2_SOURCE)/design.json

# PLACEMENT OF THE FUNCTIONAL ECO'S CELLS
$(ECO2)/place.hash: $(ECO)/repair.hash eco/replace.tcl eco/route.tcl eco/eco2_settings.tcl $(COMMON) FORCE
	$(hash)
$(ECO2)/7_1_place_grt.odb: $(ECO2)/place.hash $(ECO)/6_final.odb $(ECO)/6_final_slow.sdf
	@mkdir -p $(ECO2)/logs
	ECO_START=$(ECO)/6_final.odb ECO_START_SPEF=$(ECO)/6_final ECO_FIRST_CELLS=$(ECO)/start_cells.txt \
	  $(ECO2_ROUTE_OPENROAD) eco/replace.tcl > $(ECO2)/logs/7_1_place.log 2>&1 || { tail -5 $(ECO2)/logs/7_1_place.log; exit 1; }
	@grep -E '^(ECO|release)' $(ECO2)/logs/7_1_place.log
$(ECO2)/7_2_place_route.odb: $(ECO2)/7_1_place_grt.odb
	ECO_ROUTE_INPUT=7_1_place_grt ECO_ROUTE_OUTPUT=7_2_place_route $(ECO2_ROUTE_OPENROAD) eco/route.tcl \
	  > $(ECO2)/logs/7_2_place_route.log 2>&1 || { tail -5 $(ECO2)/logs/7_2_place_route.log; exit 1; }

# REPAIR ROUNDS
# As in release 1.1: each round reads the sign-off's extraction of its input and
# may change only the functional ECO's cells, the nets on their pins and the
# start cells on those nets. release 1.0's cell list tells them apart.
# eco2_repair(input database, round name, routed output)
$(ECO2)/repair.hash: $(ECO2)/place.hash eco/repair.tcl FORCE
	$(hash)
define eco2_repair
	rm -rf $(ECO2)/$(2)_input && mkdir -p $(ECO2)/$(2)_input && ln -s ../$(1).odb $(ECO2)/$(2)_input/6_final.odb
	signoff run $(ECO2_CONFIG) --only parasitics -D flow=$(ECO2)/$(2)_input --out build/signoff/eco2_$(2)_parasitics \
	  > $(ECO2)/logs/$(2)_parasitics.log 2>&1 || { tail -5 $(ECO2)/logs/$(2)_parasitics.log; exit 1; }
	ECO_REPAIR_INPUT=$(1) ECO_REPAIR_OUTPUT=$(2)_grt ECO_START_CELLS=$(ECO)/start_cells.txt \
	  ECO_PARASITICS=build/signoff/eco2_$(2)_parasitics/parasitics \
	  $(ECO2_ROUTE_OPENROAD) eco/repair.tcl > $(ECO2)/logs/$(2)_repair.log 2>&1 || { tail -5 $(ECO2)/logs/$(2)_repair.log; exit 1; }
	@grep -E '^(ECO repair|routed ECO|repaired)' $(ECO2)/logs/$(2)_repair.log
	ECO_ROUTE_INPUT=$(2)_grt ECO_ROUTE_OUTPUT=$(3) $(ECO2_ROUTE_OPENROAD) eco/route.tcl \
	  > $(ECO2)/logs/$(3).log 2>&1 || { tail -5 $(ECO2)/logs/$(3).log; exit 1; }
endef
$(ECO2)/7_4_repair_route.odb: $(ECO2)/repair.hash $(ECO2)/7_2_place_route.odb $(ECO2_SOURCE)/design.json
	$(call eco2_repair,7_2_place_route,7_3_eco,7_4_repair_route)
$(ECO2)/7_6_repair_route.odb: $(ECO2)/7_4_repair_route.odb
	$(call eco2_repair,7_4_repair_route,7_5_eco,7_6_repair_route)

# SPARE CELLS
$(ECO2)/spares.hash: $(ECO2)/repair.hash eco/spares.tcl FORCE
	$(hash)
$(ECO2)/7_7_spares_grt.odb: $(ECO2)/spares.hash $(ECO2)/7_6_repair_route.odb
	ECO_SPARES_INPUT=7_6_repair_route ECO_SPARES_OUTPUT=7_7_spares_grt $(ECO2_ROUTE_OPENROAD) eco/spares.tcl \
	  > $(ECO2)/logs/7_7_spares.log 2>&1 || { tail -5 $(ECO2)/logs/7_7_spares.log; exit 1; }
	@grep -E '^spares' $(ECO2)/logs/7_7_spares.log
$(ECO2)/6_final.odb: $(ECO2)/7_7_spares_grt.odb
	ECO_ROUTE_INPUT=7_7_spares_grt ECO_ROUTE_OUTPUT=7_8_spares_route ECO_FINAL=1 $(ECO2_ROUTE_OPENROAD) eco/route.tcl \
	  > $(ECO2)/logs/7_8_spares_route.log 2>&1 || { tail -5 $(ECO2)/logs/7_8_spares_route.log; exit 1; }

# EXTRACTION, DELAYS, GDS AND PICTURE
# eco_gds(folder): the GDS of folder/6_final.def, streamed as for release 1.1
define eco_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) --use-relative-paths \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	@mkdir -p $(1)/logs
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=dftx -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$(1)/6_final.new.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1
	@if grep -i "error\|warn.*via" $(1)/logs/6_gds.log; then echo "GDS streaming reported the lines above"; exit 1; fi
	mv $(1)/6_final.new.gds $(1)/6_final.gds
endef
$(ECO2)/6_final_slow.sdf: $(ECO2)/6_final.odb $(ECO2_CONFIG) eco/flow_step.tcl
	signoff run $(ECO2_CONFIG) --only parasitics --out build/signoff/eco2_final_parasitics \
	  > $(ECO2)/logs/6_parasitics.log 2>&1 || { tail -5 $(ECO2)/logs/6_parasitics.log; exit 1; }
	for corner in slow fast typ; do \
	  cp build/signoff/eco2_final_parasitics/parasitics/$${corner}_*.spef $(ECO2)/6_final_$${corner}.spef || exit 1; \
	done
	for corner in slow fast; do \
	  CORNER=$$corner ECO_SETTINGS=eco/eco2_settings.tcl ECO_FLOW_SCRIPT=flow/sdf.tcl $(ECO2_OPENROAD) eco/flow_step.tcl \
	    > $(ECO2)/logs/6_sdf_$$corner.log 2>&1 || exit 1; \
	done

$(ECO2)/6_final.gds: $(ECO2)/6_final.odb $(ECO2)/6_final_slow.sdf
	$(call eco_gds,$(ECO2))

$(ECO2)/reports/final.png: $(ECO2)/6_final.odb flow/image.tcl eco/flow_step.tcl
	@mkdir -p $(ECO2)/reports
	IMAGE_STAGE=final IMAGE_START_CELLS=$(ECO)/start_cells.txt ECO_SETTINGS=eco/eco2_settings.tcl ECO_FLOW_SCRIPT=flow/image.tcl \
	  $(ECO2_OPENROAD) eco/flow_step.tcl > $(ECO2)/logs/6_image.log 2>&1 || { tail -5 $(ECO2)/logs/6_image.log; exit 1; }
	@grep "^image:" $(ECO2)/logs/6_image.log

eco2: $(ECO2)/6_final.gds
eco2-final: $(ECO2)/6_final.gds $(ECO2)/reports/final.png

# The frozen table's exceptions: the re-placed cells, and the spares by pattern
eco2-frozen-except: $(ECO2)/6_final.odb
	ECO_START=$(ECO)/6_final.odb ECO_FINAL=$(ECO2)/6_final.odb ECO_EXCEPT=signoff/dftx_eco2.frozen.toml \
	  ECO_EXCEPT_PATTERNS="spare_*" openroad -no_init -exit eco/frozen_except.tcl

# OWN CHECKS ON RELEASE 1.2
ECO2_CHECK_VARS := FINAL_ODB=$(ECO2)/6_final.odb FINAL_SPEF_SLOW=$(ECO2)/6_final_slow.spef \
  FINAL_SPEF_FAST=$(ECO2)/6_final_fast.spef FINAL_NETLIST=$(ECO2)/6_final.v FINAL_SDF=$(ECO2)/6_final_slow.sdf \
  FINAL_SDF_FAST=$(ECO2)/6_final_fast.sdf FINAL_DESIGN=$(ECO2_SOURCE)/design.json NETSIM=build/netsim_eco2 \
  CHECK_LOGS=build/checks_eco2 SEEDS_DESIGN=$(ECO2_SOURCE)/design.json SEEDS_DIR=build/bench_seeds_eco2 \
  VIEWS_FLOW=$(ECO2) VIEWS_DIR=build/views_eco2 VIEWS_WORK=build/views_eco2_work

.PHONY: $(ECO_CHECKS:%=eco2-%) eco2-antenna eco2-spares eco2-spares-bad eco2-view-changes
$(ECO_CHECKS:%=eco2-%): eco2-%: $(ECO2)/6_final.gds $(ECO2)/6_final_slow.sdf $(ECO2_SOURCE)/design.json
	$(MAKE) --no-print-directory $* $(ECO2_CHECK_VARS)

$(ECO2)/final_antenna.lyrdb: $(ECO2)/6_final.gds $(STRICT_DECK)
	$(call strict_antenna,$(ECO2)/6_final.gds,$@)
eco2-antenna: $(ECO2)/final_antenna.lyrdb
	$(PYTHON) eco/antenna_markers.py $< --none

# SPARE CELLS AGAINST THE PLAN
# The failing case moves one spare input onto a logic net and clears another
# spare's dont_touch, and must fail on exactly those two.
SPARES_REACH := 110
SPARES_CHECK = CHECK_REACH=$(SPARES_REACH) CHECK_SDC=constraints/dftx_line_a.sdc openroad -no_init -threads 4 -exit eco/spares_check.tcl
eco2-spares: $(ECO2)/6_final.odb
	@mkdir -p build/checks_eco2
	set -o pipefail; CHECK_ODB=$< $(SPARES_CHECK) 2>&1 | tee build/checks_eco2/spares.log | grep '^spares\|^CHECK\|^FAIL'
eco2-spares-bad: $(ECO2)/6_final.odb
	@mkdir -p build/checks_eco2
	@if CHECK_ODB=$< CHECK_EDIT=tests/cases/spares_disturbed.tcl $(SPARES_CHECK) > build/checks_eco2/spares_bad.log 2>&1; then \
	  grep '^CHECK' build/checks_eco2/spares_bad.log; echo "eco2-spares-bad: the disturbed spares passed"; exit 1; fi
	@if [ "$$(grep -c '^FAIL' build/checks_eco2/spares_bad.log)" != 2 ] || \
	    ! grep -q '^FAIL spare_c00r00_nand2_1/A is not on its cluster' build/checks_eco2/spares_bad.log || \
	    ! grep -q '^FAIL spare_c00r00_inv_2 is not dont_touch' build/checks_eco2/spares_bad.log; then \
	  cat build/checks_eco2/spares_bad.log | grep '^FAIL\|^CHECK\|rror'; echo "eco2-spares-bad: failed, but not on the two disturbed spares"; exit 1; fi
	@grep '^FAIL' build/checks_eco2/spares_bad.log; echo "eco2-spares-bad: failed on the disturbed spares, as it must"

# CHANGES FOR CHIP INTEGRATION
eco2-view-changes: $(ECO2)/6_final.gds $(ECO2)/6_final_slow.sdf
	$(MAKE) --no-print-directory -f checks/views.mk -j2 views-files VIEWS_FLOW=$(ECO) VIEWS_DIR=build/views_eco1 \
	  VIEWS_WORK=build/views_eco1_work
	$(MAKE) --no-print-directory -f checks/views.mk -j2 views-files VIEWS_FLOW=$(ECO2) VIEWS_DIR=build/views_eco2 \
	  VIEWS_WORK=build/views_eco2_work
	$(VIEWS_PYTHON) checks/view_changes.py build/views_eco1 build/views_eco2 $(ECO_VIEW_ARGUMENTS) --no-port-changes \
	  --names "release 1.1" "release 1.2" --title "Release 1.2 against release 1.1, for chip integration" \
	  --out $(ECO2)/view_changes.rst

# METAL-ONLY CHANGE, TRIAL
# A patch netlist bound to spares on a scratch copy of release 1.2's database.
# Not a release: its configuration keeps the base layers and is run for the
# checks that a metal-only change must pass.
METAL_TRIAL := build/metal_trial
METAL_TRIAL_PATCH := tests/cases/metal_trial_inverter_pair.v
.PHONY: metal-trial metal-trial-signoff
$(METAL_TRIAL)/6_final.odb: $(ECO2)/6_final.odb eco/metal_change.tcl $(METAL_TRIAL_PATCH)
	@mkdir -p $(METAL_TRIAL)/logs
	ECO_CHANGE_INPUT=$(ECO2)/6_final.odb ECO_PATCH=$(METAL_TRIAL_PATCH) ECO_CHANGE_DIR=$(METAL_TRIAL) \
	  $(ECO2_ROUTE_OPENROAD) eco/metal_change.tcl > $(METAL_TRIAL)/logs/change.log 2>&1 || { tail -5 $(METAL_TRIAL)/logs/change.log; exit 1; }
	@grep '^metal change' $(METAL_TRIAL)/logs/change.log
$(METAL_TRIAL)/6_final.gds: $(METAL_TRIAL)/6_final.odb
	$(call eco_gds,$(METAL_TRIAL))
metal-trial: $(METAL_TRIAL)/6_final.gds
metal-trial-signoff: $(METAL_TRIAL)/6_final.gds $(ECO2_SOURCE)/design.json
	signoff run signoff/dftx_metal_trial.toml --only frozen,equiv,routing,antenna,drc,lvs,parasitics,slack --out build/signoff/metal_trial

# HAND-OFF PACKAGE OF RELEASE 1.2
ECO2_SIGNOFF_LOG ?= build/signoff_dftx_eco2.log
.PHONY: eco2-handoff
eco2-handoff:
	$(MAKE) --no-print-directory handoff VIEWS_FLOW=$(ECO2) VIEWS_DIR=build/views_eco2 VIEWS_WORK=build/views_eco2_work \
	  HANDOFF_DIR=build/handoff_eco2 HANDOFF_WORK=build/handoff_eco2_work HANDOFF_SIGNOFF_LOG=$(ECO2_SIGNOFF_LOG) \
	  HANDOFF_EXTRA="$(ECO2)/view_changes.rst $(ECO2)/spares.txt" RUN="$(RUN)"
