# Reports on the routed layout

ROUTE_DB ?= $(BUILD_DIR)/route.odb
ROUTE_DEF ?= $(BUILD_DIR)/route.def
ROUTE_SPEF ?= $(BUILD_DIR)/route.spef
REPORT_DIR = build/reports

# Clock limits of the specification
CLOCK_MAX_INSERTION = 3.0
CLOCK_MAX_SKEW = 0.6
CLOCK_BAD_CASE = tests/cases/clock_heavy_leaf.tcl

# Routed layout gates
ROUTE_MODES = func shift capture
ROUTE_DRC = $(BUILD_DIR)/reports/route_drc.rpt
PENDING = signoff/pending
ROUTE_BAD_CASE = tests/cases/route_setup_miss.tcl
ROUTE_BAD_PENDING = tests/cases/route_setup_miss.pending

# BIST enable tied off in the failing case
BIST_CUT_MACRO = engines[1].u_engine.u_store.macros[2].u_sram.u_macro
BIST_CUT_PIN = A_BIST_EN
BIST_CUT_NAME = engine 1 metric store 2

# Final layout figures
# The final DEF is read once it exists. The engine bands come from the placed
# DEF, because the clock tree stage removes the fences.
FINAL_DIR ?= $(BUILD_DIR)/final
LAYOUT_CHECK_DEF ?= $(firstword $(wildcard $(FINAL_DIR)/$(DESIGN).def) $(ROUTE_DEF))
LAYOUT_BANDS_DEF = $(BUILD_DIR)/place.def
LAYOUT_BAD_CASE = tests/cases/layout_short_chain.def

.PHONY: check-layout check-layout-fails

check-layout:
	@for file in $(LAYOUT_CHECK_DEF) $(LAYOUT_BANDS_DEF); do \
	  test -f $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; done
	python3 $(SCRIPTS)/check_floorplan.py --def $(LAYOUT_CHECK_DEF) --settings flow/config.mk \
	  --lef $(SC_LEF) $(MACRO_LEFS) --scan-chains $(SCAN_CHAINS) --bands-def $(LAYOUT_BANDS_DEF)

# Show that a chain one flop short of the others is caught
check-layout-fails:
	@echo "check-layout-fails: expecting the layout check to reject $(LAYOUT_BAD_CASE)"
	@mkdir -p $(REPORT_DIR)
	@if python3 $(SCRIPTS)/check_floorplan.py --def $(LAYOUT_BAD_CASE) --settings flow/config.mk \
	  --lef $(SC_LEF) --scan-chains $(SCAN_CHAINS) --checks scan > $(REPORT_DIR)/check_layout_fails.log; then \
	  cat $(REPORT_DIR)/check_layout_fails.log; echo "check-layout-fails: FAIL, the check passed a short chain"; exit 1; fi
	@cat $(REPORT_DIR)/check_layout_fails.log
	@grep -q "scan chains .*FAIL .*(10.00% apart)" $(REPORT_DIR)/check_layout_fails.log || \
	  (echo "check-layout-fails: FAIL, the check failed for another reason"; exit 1)
	@echo "check-layout-fails: PASS, the chain 10% shorter than the others was caught"

# Hand-off views
# Every view but the GDS is written from the routed database. The GDS is
# taken from the final folder and must exist.
HANDOFF_DB ?= $(ROUTE_DB)
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_GDS = $(FINAL_DIR)/$(DESIGN).gds
HANDOFF_VIEWS = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).pins \
  lib/$(DESIGN)_slow.lib lib/$(DESIGN)_fast.lib spef/$(DESIGN)_slow.spef spef/$(DESIGN)_fast.spef \
  $(foreach mode,$(ROUTE_MODES),sdc/$(DESIGN)_$(mode).sdc)

.PHONY: handoff

handoff: handoff-views
	@if test -f $(HANDOFF_GDS); then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/; \
	  else echo "handoff: $(HANDOFF_GDS) is missing, run make gds first"; fi
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  if test -s $(HANDOFF_DIR)/$$view; then echo "handoff: $$view $$(du -h $(HANDOFF_DIR)/$$view | cut -f1)"; \
	  else echo "handoff: FAIL, $$view was not written"; missing=$$((missing + 1)); fi; done; \
	  test $$missing -eq 0

include tools/reports.mk
