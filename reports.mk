# Reports on the routed layout

ROUTE_DB ?= $(BUILD_DIR)/eco.odb
ROUTE_DEF ?= $(BUILD_DIR)/eco.def
ROUTE_SPEF ?= $(BUILD_DIR)/eco.spef
REPORT_DIR = $(CHECK_ROOT)/reports

# Clock limits of the specification
CLOCK_MAX_INSERTION = 3.0
CLOCK_MAX_SKEW = 0.6
CLOCK_BAD_CASE ?= tests/cases/clock_heavy_leaf.tcl
CLOCK_GATED_BAD_CASE = tests/cases/clock_bare_gate.tcl

# Routed layout gates
ROUTE_MODES = func shift capture
ROUTE_DRC = $(BUILD_DIR)/reports/eco_drc.rpt
PENDING = signoff/pending
ROUTE_BAD_CASE = tests/cases/route_setup_miss.tcl
ROUTE_BAD_PENDING = tests/cases/route_setup_miss.pending

# BIST enable tied off in the failing case
BIST_CUT_MACRO ?= engines[1].u_engine.u_store.macros[2].u_sram.u_macro
BIST_CUT_PIN ?= A_BIST_EN
BIST_CUT_NAME ?= engine 1 metric store 2

# Final layout figures
# The final DEF is read once it exists. The engine bands come from the placed
# DEF, because the clock tree stage removes the fences.
FINAL_DIR ?= $(BUILD_DIR)/final
LAYOUT_CHECK_DEF ?= $(firstword $(wildcard $(FINAL_DIR)/$(DESIGN).def) $(ROUTE_DEF))
LAYOUT_BANDS_DEF = $(BUILD_DIR)/place.def
LAYOUT_BAD_CASE = $(BAD_CASES_DIR)/layout_short_chain.def
LAYOUT_SYNC_CASE = $(BAD_CASES_DIR)/layout_sync_end.def

.PHONY: check-layout check-layout-fails

check-layout: $(CHECK_SETTINGS)
	@for file in $(LAYOUT_CHECK_DEF) $(LAYOUT_BANDS_DEF); do \
	  test -f $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; done
	python3 $(SCRIPTS)/check_floorplan.py --def $(LAYOUT_CHECK_DEF) --settings $(CHECK_SETTINGS) \
	  --lef $(SC_LEF) $(MACRO_LEFS) --scan-chains $(SCAN_CHAINS) --bands-def $(LAYOUT_BANDS_DEF) --final \
	  $(PIN_ORDER_ARGS)

# Show that a chain one flop short of the others is caught, and a chain that
# ends on a synchronizer's first stage
check-layout-fails: $(BAD_CASES)
	@echo "check-layout-fails: expecting the layout check to reject $(LAYOUT_BAD_CASE)"
	@mkdir -p $(REPORT_DIR)
	@if python3 $(SCRIPTS)/check_floorplan.py --def $(LAYOUT_BAD_CASE) --settings flow/config.mk \
	  --lef $(SC_LEF) --scan-chains $(SCAN_CHAINS) --checks scan > $(REPORT_DIR)/check_layout_fails.log; then \
	  cat $(REPORT_DIR)/check_layout_fails.log; echo "check-layout-fails: FAIL, the check passed a short chain"; exit 1; fi
	@cat $(REPORT_DIR)/check_layout_fails.log
	@grep -q "scan chains .*FAIL .*(10.00% apart)" $(REPORT_DIR)/check_layout_fails.log || \
	  (echo "check-layout-fails: FAIL, the check failed for another reason"; exit 1)
	@echo "check-layout-fails: PASS, the chain 10% shorter than the others was caught"
	@echo "check-layout-fails: expecting the layout check to reject $(LAYOUT_SYNC_CASE)"
	@if python3 $(SCRIPTS)/check_floorplan.py --def $(LAYOUT_SYNC_CASE) --settings flow/config.mk \
	  --lef $(SC_LEF) --scan-chains $(SCAN_CHAINS) --checks scan > $(REPORT_DIR)/check_layout_sync_fails.log; then \
	  cat $(REPORT_DIR)/check_layout_sync_fails.log; echo "check-layout-fails: FAIL, the check passed a chain that ends on a synchronizer flop"; exit 1; fi
	@cat $(REPORT_DIR)/check_layout_sync_fails.log
	@grep -q "scan chains .*FAIL .*(0.00% apart).*; chain 0 ends on synchronizer flop u_reset_sync.stage\[0\]$$" $(REPORT_DIR)/check_layout_sync_fails.log || \
	  (echo "check-layout-fails: FAIL, the check failed for another reason"; exit 1)
	@echo "check-layout-fails: PASS, the chain that ends on a synchronizer flop was caught"

# Hand-off views
# Every view but the GDS is written from the final database, and the GDS is
# copied from the final folder, so both must exist. The views are then held
# to each other and to the layout's own timing.
HANDOFF_DB ?= $(FINAL_DIR)/$(DESIGN).odb
# The final database has the ECO's wires, so the ECO's slow-corner extraction
# resolves the hand-off constraints' port budgets.
HANDOFF_SPEF_SLOW ?= $(basename $(ROUTE_SPEF))_slow.spef
HANDOFF_DIR = $(BUILD_DIR)/handoff
# Constraint files that the functional one sources, and the prefix of each
# mode's file, both empty for release 1.0; release 4.0's modes are
# constraints/hs_*.sdc
HANDOFF_SDC_SOURCES =
HANDOFF_MODE_PREFIX = $(if $(filter katsura_siso_hs,$(CONFIG)),hs_)
HANDOFF_GDS = $(FINAL_DIR)/$(DESIGN).gds
HANDOFF_VIEWS = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).pins \
  lib/$(DESIGN)_slow.lib lib/$(DESIGN)_fast.lib spef/$(DESIGN)_slow.spef spef/$(DESIGN)_fast.spef \
  $(foreach mode,$(ROUTE_MODES),sdc/$(DESIGN)_$(mode).sdc)

# LEF, GDS and pin order agree to one database unit of the GDS
VIEWS_TOLERANCE = 0.001
VIEWS_BAD_CASE = $(BAD_CASES_DIR)/views_moved_pin

# Port timing tolerance of the specification, in ns
PORT_TIMING_TOLERANCE = 0.010
PORT_TIMING_BAD_CASE = tests/cases/port_timing_late_lane.tcl

.PHONY: handoff handoff-check check-views check-views-fails

handoff: handoff-views
	@if test -f $(HANDOFF_GDS); then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/; \
	  else echo "handoff: $(HANDOFF_GDS) is missing, run make gds first"; fi
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  if test -s $(HANDOFF_DIR)/$$view; then echo "handoff: $$view $$(du -h $(HANDOFF_DIR)/$$view | cut -f1)"; \
	  else echo "handoff: FAIL, $$view was not written"; missing=$$((missing + 1)); fi; done; \
	  test $$missing -eq 0
	@$(MAKE) --no-print-directory handoff-check

handoff-check: check-views check-port-timing

# LEF against the GDS and the pin order
check-views:
	@for view in $(DESIGN).lef $(DESIGN).gds $(DESIGN).pins; do \
	  test -f $(HANDOFF_DIR)/$$view || { echo "$@: FAIL, $(HANDOFF_DIR)/$$view is missing"; exit 1; }; done
	python3 $(SCRIPTS)/check_views.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --gds $(HANDOFF_DIR)/$(DESIGN).gds \
	  --pins $(HANDOFF_DIR)/$(DESIGN).pins --map $(GDS_LAYER_MAP) --tolerance $(VIEWS_TOLERANCE)

# Show that a LEF pin away from its GDS pin is caught
check-views-fails: $(BAD_CASES)
	@echo "check-views-fails: expecting the view check to reject $(VIEWS_BAD_CASE).lef, whose in_valid lies 0.5 um above its GDS pin"
	@mkdir -p $(REPORT_DIR)
	@if python3 $(SCRIPTS)/check_views.py --lef $(VIEWS_BAD_CASE).lef --gds $(VIEWS_BAD_CASE).gds.txt \
	  --pins $(VIEWS_BAD_CASE).pins --map $(GDS_LAYER_MAP) --tolerance $(VIEWS_TOLERANCE) > $(REPORT_DIR)/check_views_fails.log; then \
	  cat $(REPORT_DIR)/check_views_fails.log; echo "check-views-fails: FAIL, the check passed the moved pin"; exit 1; fi
	@cat $(REPORT_DIR)/check_views_fails.log
	@grep -q "^check_views: LEF pin in_valid shape Metal3 .* lies on no GDS pin shape, FAIL$$" $(REPORT_DIR)/check_views_fails.log || \
	  (echo "check-views-fails: FAIL, the check failed for another reason"; exit 1)
	@echo "check-views-fails: PASS, the LEF pin away from its GDS pin was caught"

# Power by unit and category
# The defaults are the release 1.1 sign-off of record and the ECO's final DEF.
# Another configuration sets the sign-off folder, the DEF and, without an ECO,
# an empty spare record.
POWER_SIGNOFF ?= build/signoff/$(ECO)-record1
POWER_DEF ?= $(ECO_FINAL_DIR)/$(DESIGN).def
POWER_SPARE_NAMES ?= runs/eco1_spares.csv
POWER_CSV ?= $(ECO_DIR)/reports/power_breakdown.csv
POWER_CASES = tests/cases/power_small
POWER_CASE_DEF = $(BAD_CASES_DIR)/power_small.def

$(POWER_CASE_DEF): tests/cases/make_power_case.py
	python3 tests/cases/make_power_case.py $@

.PHONY: power-breakdown-eco1 power-breakdown-lp power-breakdown-sp power-breakdown-hs power-breakdown-fails

power-breakdown-eco1:
	@for file in $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/report.json $(POWER_DEF) $(POWER_SPARE_NAMES); do \
	  test -f $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $(POWER_CSV))
	python3 $(SCRIPTS)/power_breakdown.py --instances $(POWER_SIGNOFF)/power/instances.tsv --def $(POWER_DEF) \
	  --report $(POWER_SIGNOFF)/report.json $(if $(POWER_SPARE_NAMES),--spare-names $(POWER_SPARE_NAMES)) \
	  --csv $(POWER_CSV) --category-csv $(basename $(POWER_CSV))_categories.csv $(POWER_OPTIONS)

# Power of release 2.0's sign-off of record by unit and category
POWER_LP_SIGNOFF = build/signoff/katsura_siso_lp-record5
power-breakdown-lp:
	$(MAKE) power-breakdown-eco1 POWER_SIGNOFF=$(POWER_LP_SIGNOFF) \
	  POWER_DEF=build/katsura_siso_lp/final/$(DESIGN).def POWER_SPARE_NAMES= \
	  POWER_CSV=build/katsura_siso_lp/reports/power_breakdown.csv

# Power of release 3.0's sign-off by unit and category, with the parts of its
# metric store apart
POWER_SP_SIGNOFF = build/signoff/katsura_siso_sp-record1
power-breakdown-sp:
	$(MAKE) power-breakdown-eco1 POWER_SIGNOFF=$(POWER_SP_SIGNOFF) \
	  POWER_DEF=build/katsura_siso_sp/final/$(DESIGN).def POWER_SPARE_NAMES= \
	  POWER_CSV=build/katsura_siso_sp/reports/power_breakdown.csv POWER_OPTIONS=--split-store

# Power of release 4.0's sign-off by unit and category, split as release 3.0's
POWER_HS_SIGNOFF = build/signoff/katsura_siso_hs-record1
power-breakdown-hs:
	$(MAKE) power-breakdown-eco1 POWER_SIGNOFF=$(POWER_HS_SIGNOFF) \
	  POWER_DEF=build/katsura_siso_hs/final/$(DESIGN).def POWER_SPARE_NAMES= \
	  POWER_CSV=build/katsura_siso_hs/reports/power_breakdown.csv POWER_OPTIONS=--split-store

# Show that a missing instance, a changed total and a sum against another
# sign-off figure are caught, after a good case walks its cells to their units
power-breakdown-fails: $(POWER_CASE_DEF)
	@mkdir -p $(REPORT_DIR)
	@echo "power-breakdown-fails: expecting $(POWER_CASES).tsv to pass with two cells attributed by fanout and one by fanin"
	@python3 $(SCRIPTS)/power_breakdown.py --instances $(POWER_CASES).tsv --def $(POWER_CASE_DEF) > $(REPORT_DIR)/power_small.log || \
	  { cat $(REPORT_DIR)/power_small.log; echo "power-breakdown-fails: FAIL, the good case was rejected"; exit 1; }
	@grep -q "^power_breakdown: 2 attributed by their fanout, 1 by their fanin, 0 left at top level$$" $(REPORT_DIR)/power_small.log && \
	  grep -q "^engine 0 combine  *4 " $(REPORT_DIR)/power_small.log || \
	  { cat $(REPORT_DIR)/power_small.log; echo "power-breakdown-fails: FAIL, the good case was attributed otherwise"; exit 1; }

	@echo "power-breakdown-fails: expecting the script to reject tests/cases/power_missing_instance.tsv, whose output3 is not in the DEF"
	@if python3 $(SCRIPTS)/power_breakdown.py --instances tests/cases/power_missing_instance.tsv --def $(POWER_CASE_DEF) \
	  > $(REPORT_DIR)/power_missing_instance.log; then \
	  cat $(REPORT_DIR)/power_missing_instance.log; echo "power-breakdown-fails: FAIL, the script passed a missing instance"; exit 1; fi
	@cat $(REPORT_DIR)/power_missing_instance.log
	@grep -q "^power_breakdown: FAIL, 1 instances of the power table are not in the DEF, first output3$$" $(REPORT_DIR)/power_missing_instance.log || \
	  (echo "power-breakdown-fails: FAIL, the script failed for another reason"; exit 1)

	@echo "power-breakdown-fails: expecting the script to reject tests/cases/power_changed_total.tsv, whose inverter total is 1 uW high"
	@if python3 $(SCRIPTS)/power_breakdown.py --instances tests/cases/power_changed_total.tsv --def $(POWER_CASE_DEF) \
	  > $(REPORT_DIR)/power_changed_total.log; then \
	  cat $(REPORT_DIR)/power_changed_total.log; echo "power-breakdown-fails: FAIL, the script passed a changed total"; exit 1; fi
	@cat $(REPORT_DIR)/power_changed_total.log
	@grep -q "line 4: total of engines\[0\].u_engine._000001_ is 2.60002e-06 W, but internal + switching + leakage is 1.60002e-06 W$$" \
	  $(REPORT_DIR)/power_changed_total.log || (echo "power-breakdown-fails: FAIL, the script failed for another reason"; exit 1)

	@echo "power-breakdown-fails: expecting the script to reject $(POWER_CASES).tsv against $(POWER_CASES)_report.json, which gives 0.080 mW"
	@if python3 $(SCRIPTS)/power_breakdown.py --instances $(POWER_CASES).tsv --def $(POWER_CASE_DEF) --report $(POWER_CASES)_report.json \
	  > $(REPORT_DIR)/power_small_report.log; then \
	  tail -3 $(REPORT_DIR)/power_small_report.log; echo "power-breakdown-fails: FAIL, the script passed a sum that disagrees"; exit 1; fi
	@tail -3 $(REPORT_DIR)/power_small_report.log
	@grep -q "^power_breakdown: FAIL, the table sums to 0.050 mW against the sign-off's 0.080 mW$$" $(REPORT_DIR)/power_small_report.log || \
	  (echo "power-breakdown-fails: FAIL, the script failed for another reason"; exit 1)
	@echo "power-breakdown-fails: PASS, the missing instance, the changed total and the disagreeing sum were caught"

include tools/reports.mk
