# HAND-OFF PACKAGE
# Collected from the flow's results in VIEWS_FLOW and the views in VIEWS_DIR into
# HANDOFF_DIR, with a manifest. Nothing is rebuilt here: results that are older
# than the final database, or views that make would rebuild, stop the target.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_SIGNOFF_LOG ?= build/signoff_dftx.log
HANDOFF_NOTES := doc/integration.rst
HANDOFF_SDF_CORNERS := slow fast
HANDOFF_OPENROAD := openroad -no_init -threads 4 -exit
# Further files for the package: the list of spare cells, for a later metal-only change
HANDOFF_EXTRA ?= $(VIEWS_FLOW)/spares.txt
HANDOFF_ARGUMENTS = --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --sdf-corners $(HANDOFF_SDF_CORNERS) \
  $(if $(strip $(HANDOFF_EXTRA)),--extra $(notdir $(HANDOFF_EXTRA)))
RUN ?=

# handoff_check(folder, log): the views' check and the package check, then the
# pin table of the notes against the packaged database; fails if any of them fails
define handoff_check
status=0; \
$(VIEWS_PYTHON) checks/views_check.py $(1) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
  --cell-lefs $(VIEWS_CELL_LEFS) > $(2) 2>&1 || status=1; \
$(VIEWS_PYTHON) checks/handoff_manifest.py check $(1) $(HANDOFF_ARGUMENTS) >> $(2) 2>&1 || status=1; \
$(HANDOFF_OPENROAD) -python checks/pin_table.py $(1)/dftx.odb $(HANDOFF_NOTES) --check >> $(2) 2>&1 || status=1
endef

.PHONY: handoff handoff-bad pin-table

handoff:
	@$(MAKE) --no-print-directory -q -f $(VIEWS_MAKEFILE) views-files || \
	  { echo "handoff: the views in $(VIEWS_DIR) are out of date against $(VIEWS_FLOW), run make views"; exit 1; }
	@for result in 6_final.v 6_final.gds $(VIEWS_CORNERS:%=6_final_%.spef) $(HANDOFF_SDF_CORNERS:%=6_final_%.sdf); do \
	  [ $(VIEWS_FLOW)/$$result -nt $(VIEWS_FLOW)/6_final.odb ] || \
	  { echo "handoff: $(VIEWS_FLOW)/$$result is missing or older than the final database"; exit 1; }; \
	done
	@if [ -n "$$(ls -A $(HANDOFF_DIR) 2>/dev/null)" ] && [ ! -f $(HANDOFF_DIR)/MANIFEST.txt ]; then \
	  echo "handoff: $(HANDOFF_DIR) holds files but no MANIFEST.txt, so it is not replaced"; exit 1; fi
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)

# DATABASE AND DEF
	cp $(VIEWS_FLOW)/6_final.odb $(HANDOFF_DIR)/dftx.odb
	if [ $(VIEWS_FLOW)/6_final.def -nt $(VIEWS_FLOW)/6_final.odb ]; then cp $(VIEWS_FLOW)/6_final.def $(HANDOFF_DIR)/dftx.def; \
	else HANDOFF_DATABASE=$(VIEWS_FLOW)/6_final.odb HANDOFF_DEF=$(HANDOFF_DIR)/dftx.def \
	  $(HANDOFF_OPENROAD) checks/handoff_def.tcl > $(HANDOFF_WORK)/def.log 2>&1 || { tail -5 $(HANDOFF_WORK)/def.log; exit 1; }; fi

# VIEWS, DELAYS AND CONSTRAINTS
	cp $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEWS_FILES))) $(HANDOFF_DIR)/
	for corner in $(HANDOFF_SDF_CORNERS); do cp $(VIEWS_FLOW)/6_final_$$corner.sdf $(HANDOFF_DIR)/dftx_$$corner.sdf; done
	$(if $(strip $(HANDOFF_EXTRA)),cp $(HANDOFF_EXTRA) $(HANDOFF_DIR)/)

# MANIFEST AND CHECKS
	$(VIEWS_PYTHON) checks/handoff_manifest.py write $(HANDOFF_DIR) $(HANDOFF_ARGUMENTS) --run "$(RUN)" \
	  --database $(VIEWS_FLOW)/6_final.odb --sources $(VIEWS_FLOW) $(VIEWS_DIR) --signoff-log $(HANDOFF_SIGNOFF_LOG)
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_WORK)/check.log); \
	grep '^FAIL\|check: ' $(HANDOFF_WORK)/check.log; \
	if [ $$status != 0 ]; then echo "handoff: the package in $(HANDOFF_DIR) failed, see $(HANDOFF_WORK)/check.log"; fi; \
	exit $$status

# BAD PACKAGES
# The check on a copy of the package without dftx_fast.sdf and with an empty
# dftx_shift.sdc, on the package with a LEF that lost the antenna areas of
# smp_valid, and on notes whose pin table moves smp_valid. Each must fail, and
# only on what the case changed.
handoff-bad:
	@mkdir -p $(HANDOFF_WORK)
	@rm -rf $(HANDOFF_WORK)/bad_package && cp -rs $(abspath $(HANDOFF_DIR)) $(HANDOFF_WORK)/bad_package
	@rm $(HANDOFF_WORK)/bad_package/dftx_fast.sdf $(HANDOFF_WORK)/bad_package/dftx_shift.sdc
	@touch $(HANDOFF_WORK)/bad_package/dftx_shift.sdc
	@$(call handoff_check,$(HANDOFF_WORK)/bad_package,$(HANDOFF_WORK)/bad_package.log); \
	log=$(HANDOFF_WORK)/bad_package.log; \
	if [ $$status = 0 ]; then cat $$log; echo "handoff check passed on a package without dftx_fast.sdf and with an empty dftx_shift.sdc"; exit 1; fi; \
	if ! grep -q '^FAIL missing: dftx_fast.sdf' $$log || ! grep -q '^FAIL empty: dftx_shift.sdc' $$log \
	    || grep '^FAIL' $$log | grep -v 'dftx_fast.sdf\|dftx_shift.sdc'; then \
	  cat $$log; echo "handoff check failed, but not only on the missing and the empty file"; exit 1; fi; \
	grep '^FAIL\|check: ' $$log
	@$(VIEWS_PYTHON) tests/cases/handoff_antenna_removed.py $(HANDOFF_DIR)/dftx.lef $(HANDOFF_WORK)/antenna_removed.lef
	@log=$(HANDOFF_WORK)/antenna_removed.log; \
	if $(VIEWS_PYTHON) checks/views_check.py $(HANDOFF_DIR) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
	    --cell-lefs $(VIEWS_CELL_LEFS) --lef $(HANDOFF_WORK)/antenna_removed.lef --no-gds > $$log 2>&1; then \
	  cat $$log; echo "views check passed on a LEF without the antenna areas of smp_valid"; exit 1; fi; \
	if ! grep -q '^FAIL .*smp_valid has no ANTENNA' $$log || grep '^FAIL' $$log | grep -v smp_valid; then \
	  cat $$log; echo "views check failed, but not only on smp_valid"; exit 1; fi; \
	grep '^FAIL\|check: ' $$log
	@$(VIEWS_PYTHON) tests/cases/handoff_pin_moved.py $(HANDOFF_NOTES) $(HANDOFF_WORK)/pin_moved.rst
	@log=$(HANDOFF_WORK)/pin_moved.log; \
	if $(HANDOFF_OPENROAD) -python checks/pin_table.py $(HANDOFF_DIR)/dftx.odb $(HANDOFF_WORK)/pin_moved.rst --check \
	    > $$log 2>&1; then \
	  cat $$log; echo "pin table check passed on notes with smp_valid moved"; exit 1; fi; \
	if ! grep -q '^FAIL' $$log || grep '^FAIL' $$log | grep -v smp_valid; then \
	  cat $$log; echo "pin table check failed, but not only on smp_valid"; exit 1; fi; \
	grep '^FAIL\|check: ' $$log
	@echo "every hand-off check failed on its bad input"

# PIN TABLE OF THE INTEGRATION NOTES
pin-table:
	$(HANDOFF_OPENROAD) -python checks/pin_table.py $(VIEWS_FLOW)/6_final.odb $(HANDOFF_NOTES)

# SCAN CHAIN TABLE OF THE INTEGRATION NOTES
.PHONY: scan-table
scan-table:
	$(VIEWS_PYTHON) checks/scan_table.py $(VIEWS_FLOW)/6_final.v $(HANDOFF_NOTES)
