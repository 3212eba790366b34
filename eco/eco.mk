# FUNCTIONAL ECO 1 ON RELEASE 1.0'S ROUTED DATABASE
# The frozen rtl/, tb/ and design.json stay as release 1.0 has them. The patches
# in eco/ are applied to a copy in build/eco1/src, which is synthesized and
# compared with the frozen netlist. Only the logic that differs goes into the
# routed database of build/flow, together with the repairs of the stricter
# antenna reading (design review R5.7).

ECO := build/eco1
ECO_SOURCE := $(ECO)/src
ECO_BEFORE := $(ECO)/before
ECO_TEST_PATCHES := eco/tests.patch
ECO_RTL_PATCHES := $(filter-out $(ECO_TEST_PATCHES),$(sort $(wildcard eco/*.patch)))
ECO_PATCHES := $(ECO_TEST_PATCHES) $(ECO_RTL_PATCHES)
ECO_OPENROAD = SETTINGS_EDIT=eco/settings.tcl /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -threads 4 -exit
ECO_ROUTE_OPENROAD = SETTINGS_EDIT=eco/settings.tcl /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -threads 8 -exit
ECO_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: eco1-source eco1-before eco1-synth eco1 eco1-final eco1-antenna eco1-antenna-bad eco1-cases-before eco1-cases-after

# PATCHED COPIES
# eco1/src holds every patch, eco1/before only the test patch on the frozen RTL,
# for the failing cases on release 1.0. Each copy has its own design.json, whose
# paths lead into the copy.
define eco_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	$(PYTHON) eco/design_copy.py $(1)/design.json
endef

$(ECO)/source.hash: $(ECO_PATCHES) $(ECO_FILES) design.json eco/design_copy.py FORCE
	$(hash)
$(ECO_SOURCE)/design.json: $(ECO)/source.hash
	$(call eco_copy,$(ECO_SOURCE),$(ECO_PATCHES))
$(ECO_BEFORE)/design.json: $(ECO)/source.hash
	$(call eco_copy,$(ECO_BEFORE),$(ECO_TEST_PATCHES))

eco1-source: $(ECO_SOURCE)/design.json
eco1-before: $(ECO_BEFORE)/design.json

# SYNTHESIS OF THE PATCHED COPY
# The flow's synthesis settings, with the copy's sources and a work folder of its own
$(ECO)/synth.hash: $(ECO)/source.hash flow/config.mk FORCE
	$(hash)
$(ECO)/1_synth.v: $(ECO)/synth.hash $(ECO_SOURCE)/design.json
	rm -rf $(ECO)/orfs && mkdir -p $(ECO)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(PROJECT_DIR)/$(ECO)/orfs \
	  VERILOG_FILES="$$($(PYTHON) -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')" \
	  synth > $(ECO)/logs/1_synth.log 2>&1 || { tail -5 $(ECO)/logs/1_synth.log; exit 1; }
	cp $(ECO)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v $@
	$(PYTHON_EXE) flow/count_cells.py $@ $(SLOW_LIBS) > $(ECO)/synth_cells.txt
	cat $(ECO)/synth_cells.txt

eco1-synth: $(ECO)/1_synth.v

# CHANGED LOGIC
$(ECO)/changes.tcl: $(ECO)/1_synth.v $(BUILD)/1_synth.v eco/compare_netlists.py
	$(PYTHON) eco/compare_netlists.py $(BUILD)/1_synth.v $(ECO)/1_synth.v --out $(ECO)/changes.json --tcl $@.new \
	  | tee $(ECO)/changes.txt
	mv $@.new $@

# STRICTER ANTENNA READING
# The kit's antenna deck credits a net with a diode that only a higher metal joins.
# The copy made here excuses a net only by a diode on that net. It is written into
# the build folder from the kit's deck at run time.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_DECK := $(ECO)/strict_antenna.drc
$(STRICT_DECK): $(KIT_DECKS)/antenna.drc
	@mkdir -p $(ECO)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@if cmp -s $< $@.new; then echo "the stricter antenna deck is the kit's deck unchanged"; exit 1; fi
	mv $@.new $@
# strict_antenna(GDS, report). The deck takes a relative report path from the GDS's folder.
define strict_antenna
	klayout -b -r $(STRICT_DECK) -rd input=$(1) -rd topcell=dftx -rd report=$(abspath $(2)).new > $(2).log 2>&1 \
	  || { tail -5 $(2).log; exit 1; }
	mv $(2).new $(2)
endef
$(ECO)/start_antenna.lyrdb: $(BUILD)/6_final.gds $(STRICT_DECK)
	$(call strict_antenna,$(BUILD)/6_final.gds,$@)
$(ECO)/antenna_boxes.tcl: $(ECO)/start_antenna.lyrdb $(BUILD)/6_final.gds eco/antenna_markers.py
	$(PYTHON_EXE) eco/antenna_markers.py $< --gds $(BUILD)/6_final.gds --tcl $@.new
	mv $@.new $@
$(ECO)/final_antenna.lyrdb: $(ECO)/6_final.gds $(STRICT_DECK)
	$(call strict_antenna,$(ECO)/6_final.gds,$@)

# The ECO's layout must carry no marker of the stricter reading. Its failing case
# is release 1.0's layout, which carries three.
eco1-antenna: $(ECO)/final_antenna.lyrdb
	$(PYTHON) eco/antenna_markers.py $< --none
eco1-antenna-bad: $(ECO)/start_antenna.lyrdb
	@if $(PYTHON) eco/antenna_markers.py $< --none > $(ECO)/antenna_bad.log 2>&1; then \
	  cat $(ECO)/antenna_bad.log; echo "eco1-antenna-bad: release 1.0's layout passed"; exit 1; fi
	@cat $(ECO)/antenna_bad.log; echo "eco1-antenna-bad: failed on release 1.0's layout, as it must"

# ECO ON THE ROUTED DATABASE
# The changed logic goes in and is routed globally (functional.tcl), then detailed
# routing (route.tcl), then two rounds of timing repair of the ECO's cells on the
# sign-off's extraction of the routed database (repair.tcl), each routed again.
$(ECO)/eco.hash: $(ECO)/synth.hash eco/compare_netlists.py eco/antenna_markers.py eco/functional.tcl eco/route.tcl eco/settings.tcl $(COMMON) FORCE
	$(hash)
$(ECO)/repair.hash: $(ECO)/eco.hash eco/repair.tcl FORCE
	$(hash)
$(ECO)/5_1_eco_grt.odb: $(ECO)/eco.hash $(ECO)/changes.tcl $(ECO)/antenna_boxes.tcl $(BUILD)/6_final.gds
	@mkdir -p $(ECO)/logs
	ECO_START=$(BUILD)/6_final.odb ECO_START_SPEF=$(BUILD)/6_final ECO_CHANGES=$(ECO)/changes.tcl ECO_ANTENNA=$(ECO)/antenna_boxes.tcl \
	  $(ECO_ROUTE_OPENROAD) eco/functional.tcl > $(ECO)/logs/5_1_eco.log 2>&1 || { tail -5 $(ECO)/logs/5_1_eco.log; exit 1; }
	@grep -E '^(ECO|antenna|buffers|diodes|start)' $(ECO)/logs/5_1_eco.log
$(ECO)/5_2_eco_route.odb: $(ECO)/5_1_eco_grt.odb
	ECO_ROUTE_INPUT=5_1_eco_grt ECO_ROUTE_OUTPUT=5_2_eco_route $(ECO_ROUTE_OPENROAD) eco/route.tcl \
	  > $(ECO)/logs/5_2_eco_route.log 2>&1 || { tail -5 $(ECO)/logs/5_2_eco_route.log; exit 1; }
# REPAIR ROUNDS ON THE ROUTED ECO
# Each round has the sign-off extract its input from a folder that holds only that
# database, repairs the ECO's cells on that extraction and routes what it touched.
# In run 27 one round took setup from -0.590 to -0.025 ns by its own reading, and the
# routing after it left -0.183 ns, so a second round repairs what the first left.
# eco_repair(input database, round name, routed output, final)
define eco_repair
	rm -rf $(ECO)/$(2)_input && mkdir -p $(ECO)/$(2)_input && ln -s ../$(1).odb $(ECO)/$(2)_input/6_final.odb
	signoff run signoff/dftx_eco1.toml --only parasitics -D flow=$(ECO)/$(2)_input --out build/signoff/eco1_$(2)_parasitics \
	  > $(ECO)/logs/$(2)_parasitics.log 2>&1 || { tail -5 $(ECO)/logs/$(2)_parasitics.log; exit 1; }
	ECO_REPAIR_INPUT=$(1) ECO_REPAIR_OUTPUT=$(2)_grt ECO_START_CELLS=$(ECO)/start_cells.txt \
	  ECO_PARASITICS=build/signoff/eco1_$(2)_parasitics/parasitics \
	  $(ECO_ROUTE_OPENROAD) eco/repair.tcl > $(ECO)/logs/$(2)_repair.log 2>&1 || { tail -5 $(ECO)/logs/$(2)_repair.log; exit 1; }
	@grep -E '^(ECO repair|routed ECO|repaired)' $(ECO)/logs/$(2)_repair.log
	ECO_ROUTE_INPUT=$(2)_grt ECO_ROUTE_OUTPUT=$(3) ECO_FINAL=$(4) $(ECO_ROUTE_OPENROAD) eco/route.tcl \
	  > $(ECO)/logs/$(3).log 2>&1 || { tail -5 $(ECO)/logs/$(3).log; exit 1; }
endef
$(ECO)/5_4_eco_route.odb: $(ECO)/repair.hash $(ECO)/5_2_eco_route.odb
	$(call eco_repair,5_2_eco_route,5_3_eco,5_4_eco_route,0)
$(ECO)/6_final.odb: $(ECO)/5_4_eco_route.odb
	$(call eco_repair,5_4_eco_route,5_5_eco,5_6_eco_route,1)

# The sign-off's extraction, one SPEF a corner, then the delays
$(ECO)/6_final_slow.sdf: $(ECO)/6_final.odb signoff/dftx_eco1.toml eco/flow_step.tcl
	signoff run signoff/dftx_eco1.toml --only parasitics --out build/signoff/eco1_final_parasitics \
	  > $(ECO)/logs/6_parasitics.log 2>&1 || { tail -5 $(ECO)/logs/6_parasitics.log; exit 1; }
	for corner in slow fast typ; do \
	  cp build/signoff/eco1_final_parasitics/parasitics/$${corner}_*.spef $(ECO)/6_final_$${corner}.spef || exit 1; \
	done
	for corner in slow fast; do \
	  CORNER=$$corner ECO_FLOW_SCRIPT=flow/sdf.tcl $(ECO_OPENROAD) eco/flow_step.tcl > $(ECO)/logs/6_sdf_$$corner.log 2>&1 || exit 1; \
	done

$(ECO)/6_final.gds: $(ECO)/6_final.odb $(ECO)/6_final_slow.sdf
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO)/klayout.lyt --reference-dir $(ECO) --use-relative-paths \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=dftx -rd in_def=$(ECO)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$(ECO)/6_final.new.gds -rd tech_file=$(ECO)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/logs/6_gds.log 2>&1
	@if grep -i "error\|warn.*via" $(ECO)/logs/6_gds.log; then echo "GDS streaming reported the lines above"; exit 1; fi
	mv $(ECO)/6_final.new.gds $@

$(ECO)/reports/final.png: $(ECO)/6_final.odb flow/image.tcl eco/flow_step.tcl
	@mkdir -p $(ECO)/reports
	IMAGE_STAGE=final IMAGE_START_CELLS=$(ECO)/start_cells.txt ECO_FLOW_SCRIPT=flow/image.tcl $(ECO_OPENROAD) eco/flow_step.tcl \
	  > $(ECO)/logs/6_image.log 2>&1 || { tail -5 $(ECO)/logs/6_image.log; exit 1; }
	@grep "^image:" $(ECO)/logs/6_image.log

eco1: $(ECO)/6_final.gds
eco1-final: $(ECO)/6_final.gds $(ECO)/reports/final.png

# OWN CHECKS ON THE ECO
# The release's own checks, pointed at the ECO's results and the patched RTL
ECO_CHECK_VARS := FINAL_ODB=$(ECO)/6_final.odb FINAL_SPEF_SLOW=$(ECO)/6_final_slow.spef \
  FINAL_SPEF_FAST=$(ECO)/6_final_fast.spef FINAL_NETLIST=$(ECO)/6_final.v FINAL_SDF=$(ECO)/6_final_slow.sdf \
  FINAL_SDF_FAST=$(ECO)/6_final_fast.sdf FINAL_DESIGN=$(ECO_SOURCE)/design.json NETSIM=build/netsim_eco1 \
  CHECK_LOGS=build/checks_eco1 SEEDS_DESIGN=$(ECO_SOURCE)/design.json SEEDS_DIR=build/bench_seeds_eco1 \
  VIEWS_FLOW=$(ECO) VIEWS_DIR=build/views_eco1 VIEWS_WORK=build/views_eco1_work
ECO_CHECKS := check-physical paths sims sim-bad bench-seeds views views-bad

.PHONY: $(ECO_CHECKS:%=eco1-%)
$(ECO_CHECKS:%=eco1-%): eco1-%: $(ECO)/6_final.gds $(ECO)/6_final_slow.sdf $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# FAILING CASES BEFORE AND AFTER
# The ECO bench's new runs on release 1.0's RTL, where acquisition must fail in each
# of its three parts, and on the patched RTL, where every new run must pass.
ECO_CASE_RUNS := "+test=acquisition +seed=3" "+test=rates +seed=1"
ECO_CASE_SRAM := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x16_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
# eco_cases(copy, folder)
define eco_cases
	rm -rf $(2) && mkdir -p $(2)
	verilator --binary --timing --threads 1 -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module dftx_tb \
	  --timescale 1ns/1ps -Mdir $(2)/obj \
	  $$($(PYTHON) -c 'import json; d = json.load(open("$(1)/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  tb/kit_cells.sv $(ECO_CASE_SRAM) > $(2)/build.log 2>&1 || { echo "build failed, see $(2)/build.log"; exit 1; }
	for run in $(ECO_CASE_RUNS); do \
	  log=$(2)/$$(echo $$run | tr -d '+' | tr ' =' '__').log; \
	  timeout 600 $(2)/obj/Vdftx_tb $$run > $$log 2>&1; \
	  echo "$$run: $$(grep '^BENCH' $$log || echo 'no BENCH line')"; \
	done
endef

eco1-cases-before: $(ECO_BEFORE)/design.json
	@$(call eco_cases,$(ECO_BEFORE),build/eco1_cases_before)
	@log=build/eco1_cases_before/test_acquisition_seed_3.log; failed=0; \
	grep "ERROR\|^test " $$log; \
	for part in reset_early restart weak_draw; do \
	  grep -q "ERROR $$part:" $$log || { echo "eco1-cases-before: $$part did not fail on release 1.0"; failed=1; }; \
	done; \
	grep -q '^BENCH PASS' build/eco1_cases_before/test_rates_seed_1.log || { echo "eco1-cases-before: rates failed"; failed=1; }; \
	exit $$failed

eco1-cases-after: $(ECO_SOURCE)/design.json
	@$(call eco_cases,$(ECO_SOURCE),build/eco1_cases_after)
	@for log in build/eco1_cases_after/*.log; do \
	  [ $$log = build/eco1_cases_after/build.log ] && continue; \
	  grep -q '^BENCH PASS' $$log || { echo "eco1-cases-after: $$log did not pass"; exit 1; }; \
	done

# The removed start cells, as the ECO configuration's [frozen] exceptions
eco1-frozen-except: $(ECO)/6_final.odb
	ECO_START=$(BUILD)/6_final.odb ECO_FINAL=$(ECO)/6_final.odb ECO_EXCEPT=signoff/dftx_eco1.frozen.toml \
	  openroad -no_init -exit eco/frozen_except.tcl

# CHANGES FOR CHIP INTEGRATION
# Release 1.0's views against the ECO's: ports, constraints and timing arcs. The
# list goes into the ECO's hand-off package. Its failing case compares release
# 1.0's views with a copy whose LEF lost the antenna areas of smp_valid, with
# port changes not allowed.
ECO_VIEW_CHANGES := $(ECO)/view_changes.rst
ECO_VIEW_ARGUMENTS = --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS)
.PHONY: eco1-view-changes eco1-view-changes-bad
eco1-view-changes: $(ECO)/6_final.gds $(ECO)/6_final_slow.sdf
	$(MAKE) --no-print-directory -f checks/views.mk -j2 views-files
	$(MAKE) --no-print-directory -f checks/views.mk -j2 views-files VIEWS_FLOW=$(ECO) VIEWS_DIR=build/views_eco1 \
	  VIEWS_WORK=build/views_eco1_work
	$(VIEWS_PYTHON) checks/view_changes.py build/views build/views_eco1 $(ECO_VIEW_ARGUMENTS) \
	  --names "release 1.0" "release 1.1" --title "Release 1.1 against release 1.0, for chip integration" \
	  --out $(ECO_VIEW_CHANGES)
eco1-view-changes-bad:
	$(MAKE) --no-print-directory -f checks/views.mk -j2 views-files
	@rm -rf $(ECO)/bad_views && mkdir -p $(ECO)/bad_views && cp build/views/* $(ECO)/bad_views/
	@$(VIEWS_PYTHON) tests/cases/handoff_antenna_removed.py build/views/dftx.lef $(ECO)/bad_views/dftx.lef
	@if $(VIEWS_PYTHON) checks/view_changes.py build/views $(ECO)/bad_views $(ECO_VIEW_ARGUMENTS) --no-port-changes \
	    --out $(ECO)/bad_views/changes.rst > $(ECO)/bad_views/changes.log 2>&1; then \
	  cat $(ECO)/bad_views/changes.log; echo "eco1-view-changes-bad: passed on a LEF without the antenna areas of smp_valid"; exit 1; fi
	@if ! grep -q 'FAIL ``smp_valid`` ANTENNAGATEAREA' $(ECO)/bad_views/changes.log || \
	    grep FAIL $(ECO)/bad_views/changes.log | grep -v smp_valid; then \
	  cat $(ECO)/bad_views/changes.log; echo "eco1-view-changes-bad: failed, but not only on smp_valid"; exit 1; fi
	@grep FAIL $(ECO)/bad_views/changes.log; echo "eco1-view-changes-bad: failed on the changed LEF, as it must"

# HAND-OFF PACKAGE OF RELEASE 1.1
# The hand-off target on the ECO's results and views, with the list of changes
# against release 1.0 in the package and the ECO configuration's sign-off log.
ECO_SIGNOFF_LOG ?= build/signoff_dftx_eco1.log
.PHONY: eco1-handoff
eco1-handoff:
	$(MAKE) --no-print-directory handoff VIEWS_FLOW=$(ECO) VIEWS_DIR=build/views_eco1 VIEWS_WORK=build/views_eco1_work \
	  HANDOFF_DIR=build/handoff_eco1 HANDOFF_WORK=build/handoff_eco1_work HANDOFF_SIGNOFF_LOG=$(ECO_SIGNOFF_LOG) \
	  HANDOFF_EXTRA=$(ECO_VIEW_CHANGES) RUN="$(RUN)"
