flow_default_goal := $(.DEFAULT_GOAL)
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/flow/config.mk

BUILD := build/flow
LOGS := $(BUILD)/logs
ORFS_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
export FLOW_SDC := constraints/dftx_flow.sdc
MODE_SDC := constraints/dftx_line_a.sdc constraints/dftx_line_b.sdc constraints/dftx_shift.sdc
SDC := constraints/dftx_common.sdc constraints/dftx_crossings.sdc $(FLOW_SDC) $(MODE_SDC)
COMMON := flow/common.tcl flow/settings.tcl flow/config.mk
SLOW_LIBS := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
OPENROAD = /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -threads 4 -exit
ROUTE_OPENROAD = /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -threads 8 -exit
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

.PHONY: synth floorplan place cts grt route eco spare-cells diodes final report check check-bad bad-floorplans ci-flow ci-check-bad clean-flow FORCE
FORCE:

# Each stage depends on a hash of its inputs' content. The hash file is only
# rewritten when the content changes, so a touched but unchanged file redoes nothing.
# Each make has a file of its own for the new hash, since the sign-off target's
# lanes run makes side by side that compute the same hashes
define hash
	@mkdir -p $(BUILD) $(LOGS) $(@D)
	@new=$@.new.$$$$; cat $(filter-out FORCE,$^) | sha1sum > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@
endef

# SYNTHESIS
# The bench section of design.json does not touch synthesis, so only the sources count
$(BUILD)/synth.hash: $(VERILOG_FILES) flow/config.mk FORCE
	$(hash)

$(BUILD)/1_synth.v: $(BUILD)/synth.hash flow/count_cells.py
	rm -rf $(ORFS_RESULTS) $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk synth > $(LOGS)/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(PYTHON_EXE) flow/count_cells.py $@ $(SLOW_LIBS) > $(BUILD)/synth_cells.txt
	cat $(BUILD)/synth_cells.txt

synth: $(BUILD)/1_synth.v

# FLOORPLAN, SCAN FLOPS AND POWER GRID
$(BUILD)/floorplan.hash: $(BUILD)/1_synth.v flow/floorplan.tcl $(COMMON) $(SDC) FORCE
	$(hash)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1

$(BUILD)/scan.hash: $(BUILD)/floorplan.hash flow/scan.tcl $(COMMON) FORCE
	$(hash)
$(BUILD)/2_2_scan.odb: $(BUILD)/scan.hash $(BUILD)/2_1_floorplan.odb
	$(OPENROAD) flow/scan.tcl > $(LOGS)/2_2_scan.log 2>&1

$(BUILD)/pdn.hash: $(BUILD)/scan.hash flow/pdn.tcl $(COMMON) FORCE
	$(hash)
$(BUILD)/2_3_pdn.odb: $(BUILD)/pdn.hash $(BUILD)/2_2_scan.odb
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/2_3_pdn.log 2>&1

floorplan: $(BUILD)/2_3_pdn.odb

# PLACEMENT
$(BUILD)/global_place.hash: $(BUILD)/pdn.hash flow/global_place.tcl flow/stitch.tcl $(COMMON) FORCE
	$(hash)
$(BUILD)/3_1_global_place.odb: $(BUILD)/global_place.hash $(BUILD)/2_3_pdn.odb
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1

$(BUILD)/place.hash: $(BUILD)/global_place.hash flow/place.tcl $(COMMON) FORCE
	$(hash)
$(BUILD)/3_2_place.odb: $(BUILD)/place.hash $(BUILD)/3_1_global_place.odb
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_2_place.log 2>&1

place: $(BUILD)/3_2_place.odb

# CLOCK TREES
$(BUILD)/cts.hash: $(BUILD)/place.hash flow/cts.tcl $(COMMON) FORCE
	$(hash)
$(BUILD)/4_1_cts.odb: $(BUILD)/cts.hash $(BUILD)/3_2_place.odb
	$(OPENROAD) flow/cts.tcl > $(LOGS)/4_1_cts.log 2>&1

cts: $(BUILD)/4_1_cts.odb

# ROUTING
$(BUILD)/global_route.hash: $(BUILD)/cts.hash flow/global_route.tcl $(COMMON) FORCE
	$(hash)
$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.hash $(BUILD)/4_1_cts.odb
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/5_1_grt.log 2>&1

$(BUILD)/route.hash: $(BUILD)/global_route.hash flow/route.tcl $(COMMON) FORCE
	$(hash)
$(BUILD)/5_2_route.odb: $(BUILD)/route.hash $(BUILD)/5_1_grt.odb
	$(ROUTE_OPENROAD) flow/route.tcl > $(LOGS)/5_2_route.log 2>&1

# ECO ON THE ROUTED DATABASE
# Two repair rounds. Each reads the sign-off's extraction of its input database,
# which is judged from a folder of its own that holds only that database, and
# routes the nets that it touched in a second session. The second round repairs
# what the first one's reroute left: on the changed RTL, 13 SRAM inputs over
# their slew limit on nets that the router had taken round congested gcells.
$(BUILD)/eco.hash: $(BUILD)/route.hash flow/eco.tcl flow/eco_route.tcl $(COMMON) FORCE
	$(hash)
# eco_round(input database, output name)
define eco_round
	rm -rf $(BUILD)/$(2)_input && mkdir -p $(BUILD)/$(2)_input && ln -s ../$(1) $(BUILD)/$(2)_input/6_final.odb
	signoff run signoff/dftx.toml --only parasitics -D flow=$(BUILD)/$(2)_input --out build/signoff/$(2)_parasitics \
	  > $(LOGS)/$(2)_parasitics.log 2>&1 || { tail -5 $(LOGS)/$(2)_parasitics.log; exit 1; }
	ECO_INPUT_DB=$(1) ECO_OUTPUT=$(2) ECO_PARASITICS=build/signoff/$(2)_parasitics/parasitics \
	  $(ROUTE_OPENROAD) flow/eco.tcl > $(LOGS)/$(2).log 2>&1
	ECO_OUTPUT=$(2) $(ROUTE_OPENROAD) flow/eco_route.tcl > $(LOGS)/$(2)_route.log 2>&1
endef
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.hash $(BUILD)/5_2_route.odb
	$(call eco_round,5_2_route.odb,5_3_eco)
$(BUILD)/5_4_eco.odb: $(BUILD)/eco.hash $(BUILD)/5_3_eco.odb
	$(call eco_round,5_3_eco.odb,5_4_eco)

# SPARE CELLS
# Added after the last repair round, so that no repair sizes or buffers them, and
# routed in a second session as a repair round is
$(BUILD)/spares.hash: $(BUILD)/eco.hash flow/spares.tcl FORCE
	$(hash)
$(BUILD)/5_5_spares.odb: $(BUILD)/spares.hash $(BUILD)/5_4_eco.odb
	$(ROUTE_OPENROAD) flow/spares.tcl > $(LOGS)/5_5_spares.log 2>&1 || { tail -5 $(LOGS)/5_5_spares.log; exit 1; }
	@grep '^spares' $(LOGS)/5_5_spares.log
	ECO_OUTPUT=5_5_spares $(ROUTE_OPENROAD) flow/eco_route.tcl > $(LOGS)/5_5_spares_route.log 2>&1 \
	  || { tail -5 $(LOGS)/5_5_spares_route.log; exit 1; }

# ANTENNA DIODES
# Diodes beside the inputs that the stricter antenna reading marks, routed in a
# second session as a repair round is
$(BUILD)/diodes.hash: $(BUILD)/spares.hash flow/diodes.tcl FORCE
	$(hash)
$(BUILD)/5_6_diodes.odb: $(BUILD)/diodes.hash $(BUILD)/5_5_spares.odb
	$(ROUTE_OPENROAD) flow/diodes.tcl > $(LOGS)/5_6_diodes.log 2>&1 || { tail -5 $(LOGS)/5_6_diodes.log; exit 1; }
	@grep '^diodes' $(LOGS)/5_6_diodes.log
	ECO_OUTPUT=5_6_diodes $(ROUTE_OPENROAD) flow/eco_route.tcl > $(LOGS)/5_6_diodes_route.log 2>&1 \
	  || { tail -5 $(LOGS)/5_6_diodes_route.log; exit 1; }

grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_4_eco.odb
spare-cells: $(BUILD)/5_5_spares.odb
diodes: $(BUILD)/5_6_diodes.odb

# FINAL DATABASE, NETLIST, PARASITICS, DELAYS AND GDS
# The hand-off parasitics are the sign-off's own extraction of the final database,
# one SPEF a corner.
$(BUILD)/final.hash: $(BUILD)/diodes.hash flow/final.tcl flow/sdf.tcl $(COMMON) FORCE
	$(hash)
$(BUILD)/6_final.odb: $(BUILD)/final.hash $(BUILD)/5_6_diodes.odb
	$(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1
	signoff run signoff/dftx.toml --only parasitics --out build/signoff/final_parasitics \
	  > $(LOGS)/6_parasitics.log 2>&1 || { tail -5 $(LOGS)/6_parasitics.log; exit 1; }
	for corner in slow fast typ; do \
	  cp build/signoff/final_parasitics/parasitics/$${corner}_*.spef $(BUILD)/6_final_$${corner}.spef || exit 1; \
	done
	for corner in slow fast; do \
	  CORNER=$$corner $(OPENROAD) flow/sdf.tcl > $(LOGS)/6_sdf_$$corner.log 2>&1 || exit 1; \
	done

# The technology file names its LEFs from the DEF's folder, or the GDS loses its vias.
# The SRAM's bit-cell kit cells are empty in its GDS, as the platform allows.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --use-relative-paths \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=dftx -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$(BUILD)/6_final.new.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1
	@if grep -i "error\|warn.*via" $(LOGS)/6_gds.log; then echo "GDS streaming reported the lines above"; exit 1; fi
	mv $(BUILD)/6_final.new.gds $@

$(BUILD)/reports/final.png: $(BUILD)/6_final.odb flow/image.tcl
	@mkdir -p $(BUILD)/reports
	IMAGE_STAGE=final $(OPENROAD) flow/image.tcl > $(LOGS)/6_image.log 2>&1

final: $(BUILD)/6_final.gds $(BUILD)/reports/final.png

# REPORTS
$(BUILD)/report.hash: $(BUILD)/place.hash flow/report.tcl flow/image.tcl $(COMMON) $(SDC) FORCE
	$(hash)
$(BUILD)/reports/done: $(BUILD)/report.hash $(BUILD)/3_2_place.odb
	@mkdir -p $(BUILD)/reports
	for mode in line_a line_b shift; do \
	  MODE=$$mode $(OPENROAD) flow/report.tcl > $(LOGS)/4_report_$$mode.log 2>&1 || exit 1; \
	done
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(LOGS)/4_image.log 2>&1
	touch $@

report: $(BUILD)/reports/done

# CHECKS
# The floorplan and scan targets on the placed database. check-bad runs the same
# check on settings with a pin on the wrong side and on two floorplans drawn from
# the same netlist, one square and one at 60%, and each must fail for its reason.
check: $(BUILD)/3_2_place.odb
	CHECK_ODB=$(BUILD)/3_2_place.odb CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) flow/check.tcl

BAD_FLOORPLANS := $(BUILD)/bad/square_die.odb $(BUILD)/bad/utilization_60.odb

$(BUILD)/bad/square_die.odb: $(BUILD)/floorplan.hash tests/cases/flow_square_die.tcl
	@mkdir -p $(BUILD)/bad
	SETTINGS_EDIT=tests/cases/flow_square_die.tcl FLOORPLAN_ODB=$@ $(OPENROAD) flow/floorplan.tcl > $(LOGS)/bad_square_die.log 2>&1

$(BUILD)/bad/utilization_60.odb: $(BUILD)/floorplan.hash tests/cases/flow_utilization_60.tcl
	@mkdir -p $(BUILD)/bad
	SETTINGS_EDIT=tests/cases/flow_utilization_60.tcl FLOORPLAN_ODB=$@ $(OPENROAD) flow/floorplan.tcl > $(LOGS)/bad_utilization_60.log 2>&1

bad-floorplans: $(BAD_FLOORPLANS)

check-bad: $(BUILD)/3_2_place.odb $(BAD_FLOORPLANS)
	@failed=0; \
	for case in "flow_wrong_pin_side.tcl::FAIL.*on the .* edge" \
	    "flow/settings.tcl:$(BUILD)/bad/square_die.odb:FAIL die .* width over height 1.0" \
	    "flow/settings.tcl:$(BUILD)/bad/utilization_60.odb:FAIL starting utilization [0-9.]*% (target"; do \
	  IFS=: read -r settings floorplan reason <<< "$$case"; \
	  [ "$$settings" = flow/settings.tcl ] || settings=tests/cases/$$settings; \
	  log=$(LOGS)/check_bad_$$(basename $${floorplan:-$$settings} | cut -d. -f1).log; \
	  if env CHECK_ODB=$(BUILD)/3_2_place.odb CHECK_SETTINGS=$$settings $${floorplan:+CHECK_FLOORPLAN=$$floorplan} \
	      $(OPENROAD) flow/check.tcl > $$log 2>&1; then \
	    echo "check passed on $$settings $$floorplan"; failed=1; \
	  elif ! grep -q "$$reason" $$log; then \
	    echo "check failed on $$settings $$floorplan, but not with '$$reason'"; grep FAIL $$log; failed=1; \
	  else grep "$$reason" $$log; echo "check failed as expected on $$settings $$floorplan"; fi; \
	done; exit $$failed

# Synthesis through global placement, then constraints, placement legality and
# supplies. STA warnings about names that match nothing count as errors.
ci-flow: $(BUILD)/3_1_global_place.odb
	for mode in flow line_a line_b shift; do \
	  MODE=$$mode CI_ODB=$(BUILD)/3_1_global_place.odb $(OPENROAD) flow/ci_check.tcl > $(LOGS)/ci_$$mode.log 2>&1 \
	    || { grep -h "^CI\|Error" $(LOGS)/ci_$$mode.log; exit 1; }; \
	done
	@if grep -E "\[WARNING STA-[0-9]+\].*(not found|no match|matches nothing)" $(LOGS)/*.log; then \
	  echo "constraints name objects that do not exist"; exit 1; fi
	@grep -h "^CI" $(LOGS)/ci_*.log

# The same CI check with the core clock taken away, which must fail
ci-check-bad: $(BUILD)/3_1_global_place.odb
	@if MODE=line_a CI_SDC=tests/cases/flow_clock_removed.sdc CI_ODB=$(BUILD)/3_1_global_place.odb \
	    $(OPENROAD) flow/ci_check.tcl > $(LOGS)/ci_check_bad.log 2>&1; then \
	  echo "CI check passed with the core clock removed"; exit 1; \
	else grep -h "^CI" $(LOGS)/ci_check_bad.log | tail -3; echo "CI check failed as expected"; fi

clean-flow:
	rm -rf $(BUILD)

# An including Makefile keeps its own default goal
.DEFAULT_GOAL := $(flow_default_goal)
