# HAND-OFF VIEWS
# Read from the flow's results in VIEWS_FLOW, written to VIEWS_DIR. Every timing
# view gets an OpenROAD session of its own, two sessions at a time. The views
# target runs this file on its own, so that it takes the results as they are and
# never starts a flow stage from an including Makefile.
VIEWS_FLOW ?= build/flow
VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/views_work
VIEWS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
VIEWS_OPENROAD := /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -threads 4 -exit
VIEWS_CORNERS := slow fast typ
VIEWS_MODES := line_a line_b shift
VIEWS_PYTHON ?= python3
VIEWS_CELL_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef

VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dftx_$(mode)_$(corner).lib))
VIEWS_FILES := $(VIEWS_DIR)/dftx.lef $(VIEWS_LIBS) $(VIEWS_DIR)/dftx.v $(VIEWS_DIR)/dftx.gds \
  $(VIEWS_CORNERS:%=$(VIEWS_DIR)/dftx_%.spef) $(VIEWS_MODES:%=$(VIEWS_DIR)/dftx_%.sdc)
VIEWS_CHECK = $(VIEWS_PYTHON) checks/views_check.py $(VIEWS_DIR) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
  --cell-lefs $(VIEWS_CELL_LEFS)
VIEWS_EDGES_CHECK = $(VIEWS_PYTHON) checks/views_edges.py $(VIEWS_DIR) --flat $(VIEWS_WORK) \
  --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES)

.PHONY: views views-files views-bad views-edges views-edges-bad

views:
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) -j2 views-files
	$(VIEWS_CHECK)
	$(VIEWS_EDGES_CHECK)

# Each clock-to-output delay table of the built views against the flat timing of
# its session
views-edges:
	$(VIEWS_EDGES_CHECK)

views-files: $(VIEWS_FILES)

# LEF ABSTRACT
# The abstract has no antenna areas, so a second session adds them from the database
$(VIEWS_DIR)/dftx.lef: $(VIEWS_FLOW)/6_final.odb checks/views_lef.tcl checks/lef_antenna.py
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_FLOW=$(VIEWS_FLOW) VIEWS_LEF=$(VIEWS_WORK)/abstract.lef $(VIEWS_OPENROAD) checks/views_lef.tcl \
	  > $(VIEWS_WORK)/lef.log 2>&1 || { tail -5 $(VIEWS_WORK)/lef.log; exit 1; }
	$(VIEWS_OPENROAD) -python checks/lef_antenna.py $(VIEWS_FLOW)/6_final.odb $(VIEWS_WORK)/abstract.lef $@.new \
	  > $(VIEWS_WORK)/lef_antenna.log 2>&1 || { tail -5 $(VIEWS_WORK)/lef_antenna.log; exit 1; }
	@grep '^lef_antenna' $(VIEWS_WORK)/lef_antenna.log
	mv $@.new $@

# LIBERTY
# The input slews of each corner come from a flat analysis with the driving cell
$(VIEWS_WORK)/slews_%.tcl: $(VIEWS_FLOW)/6_final.odb $(VIEWS_FLOW)/6_final_%.spef checks/views_slews.tcl \
    constraints/dftx_line_a.sdc constraints/dftx_common.sdc constraints/dftx_crossings.sdc
	@mkdir -p $(VIEWS_WORK)
	VIEWS_FLOW=$(VIEWS_FLOW) VIEWS_CORNER=$* VIEWS_SLEWS=$@.new $(VIEWS_OPENROAD) checks/views_slews.tcl \
	  > $(VIEWS_WORK)/slews_$*.log 2>&1 || { tail -5 $(VIEWS_WORK)/slews_$*.log; exit 1; }
	mv $@.new $@

define views_model
$(VIEWS_WORK)/dftx_$(1)_$(2).lib: $(VIEWS_FLOW)/6_final.odb $(VIEWS_FLOW)/6_final_$(2).spef $(VIEWS_WORK)/slews_$(2).tcl \
    checks/views_model.tcl constraints/dftx_$(1).sdc constraints/dftx_common.sdc constraints/dftx_crossings.sdc
	VIEWS_FLOW=$(VIEWS_FLOW) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SLEWS=$(VIEWS_WORK)/slews_$(2).tcl VIEWS_LIB=$$@.new \
	  VIEWS_EDGES=$(VIEWS_WORK)/edges_$(1)_$(2).txt.new \
	  $(VIEWS_OPENROAD) checks/views_model.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/model_$(1)_$(2).log; exit 1; }
	mv $(VIEWS_WORK)/edges_$(1)_$(2).txt.new $(VIEWS_WORK)/edges_$(1)_$(2).txt
	mv $$@.new $$@

$(VIEWS_DIR)/dftx_$(1)_$(2).lib: $(VIEWS_WORK)/dftx_$(1)_$(2).lib checks/views_files.py
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_PYTHON) checks/views_files.py liberty $$< $$@ --corner $(2) --edges $(VIEWS_WORK)/edges_$(1)_$(2).txt
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# NETLIST, GDS, PARASITICS AND CONSTRAINTS
$(VIEWS_DIR)/dftx.v: $(VIEWS_FLOW)/6_final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dftx.gds: $(VIEWS_FLOW)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dftx_%.spef: $(VIEWS_FLOW)/6_final_%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dftx_%.sdc: constraints/dftx_%.sdc constraints/dftx_common.sdc constraints/dftx_crossings.sdc checks/views_files.py
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_PYTHON) checks/views_files.py sdc $< $@

# The check on the real views with a copy of their LEF that lacks one frame bus bit
# and renames another, which must fail on exactly those ports
views-bad: views-edges-bad
	@mkdir -p $(VIEWS_WORK)
	@$(VIEWS_PYTHON) tests/cases/views_pins_changed.py $(VIEWS_DIR)/dftx.lef $(VIEWS_WORK)/pins_changed.lef
	@if $(VIEWS_CHECK) --lef $(VIEWS_WORK)/pins_changed.lef > $(VIEWS_WORK)/views_bad.log 2>&1; then \
	  cat $(VIEWS_WORK)/views_bad.log; echo "views check passed on a LEF with changed frame bus pins"; exit 1; fi; \
	if ! grep -q 'frm_data\[7\]' $(VIEWS_WORK)/views_bad.log || ! grep -q 'frm_dat\[6\]' $(VIEWS_WORK)/views_bad.log || \
	    grep '^FAIL' $(VIEWS_WORK)/views_bad.log | grep -v 'frm_data\[[67]\]\|frm_dat\[6\]'; then \
	  cat $(VIEWS_WORK)/views_bad.log; echo "views check failed, but not only on the changed ports"; exit 1; fi
	@grep FAIL $(VIEWS_WORK)/views_bad.log
	@echo "views check failed as expected"

# The edge check with a copy of the shift mode's typical view whose line_clk_out
# rising_edge arc has a cell_fall table again, which must fail on exactly that table,
# and with a copy of line_a's slow view whose frm_data[5] cell_rise table counts
# 20 fF of output load twice, which must fail on exactly that table
VIEWS_EDGES_BAD := line_clk_out rising_edge from scan_clk, cell_fall has a table
VIEWS_EDGES_BAD_LOAD := frm_data\[5\] rising_edge from line_ref_a, cell_rise is
views-edges-bad:
	@mkdir -p $(VIEWS_WORK)
	@$(VIEWS_PYTHON) tests/cases/views_edge_unreached.py $(VIEWS_DIR)/dftx_shift_typ.lib $(VIEWS_WORK)/edge_unreached.lib
	@if $(VIEWS_EDGES_CHECK) --liberty shift typ $(VIEWS_WORK)/edge_unreached.lib > $(VIEWS_WORK)/views_edges_bad.log 2>&1; then \
	  cat $(VIEWS_WORK)/views_edges_bad.log; echo "edge check passed on a view with a table that no path reaches"; exit 1; fi; \
	if ! grep -q '$(VIEWS_EDGES_BAD)' $(VIEWS_WORK)/views_edges_bad.log || \
	    grep '^FAIL' $(VIEWS_WORK)/views_edges_bad.log | grep -v '$(VIEWS_EDGES_BAD)'; then \
	  cat $(VIEWS_WORK)/views_edges_bad.log; echo "edge check failed, but not only on that table"; exit 1; fi
	@grep '^FAIL' $(VIEWS_WORK)/views_edges_bad.log
	@$(VIEWS_PYTHON) tests/cases/views_edge_load_twice.py $(VIEWS_DIR)/dftx_line_a_slow.lib $(VIEWS_WORK)/edge_load_twice.lib
	@if $(VIEWS_EDGES_CHECK) --liberty line_a slow $(VIEWS_WORK)/edge_load_twice.lib > $(VIEWS_WORK)/views_edges_bad_load.log 2>&1; then \
	  cat $(VIEWS_WORK)/views_edges_bad_load.log; echo "edge check passed on a view that counts the output load twice"; exit 1; fi; \
	if ! grep -q '$(VIEWS_EDGES_BAD_LOAD)' $(VIEWS_WORK)/views_edges_bad_load.log || \
	    grep '^FAIL' $(VIEWS_WORK)/views_edges_bad_load.log | grep -v '$(VIEWS_EDGES_BAD_LOAD)'; then \
	  cat $(VIEWS_WORK)/views_edges_bad_load.log; echo "edge check failed, but not only on that table"; exit 1; fi
	@grep '^FAIL' $(VIEWS_WORK)/views_edges_bad_load.log
	@echo "edge check failed as expected on both views"
