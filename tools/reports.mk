# Tool commands of the routed layout's reports

.PHONY: clock-report clock-report-fails clock-report-gated-fails check-route check-route-fails bist-sim bist-sim-fails handoff-views \
  check-port-timing check-port-timing-fails

SLOW_LIBS = $(LIB_SLOW) $(MACRO_LIBS_SLOW)
FAST_LIBS = $(LIB_FAST) $(MACRO_LIBS_FAST)

define require_route
	@for file in $(ROUTE_DB) $(ROUTE_SPEF); do \
	  test -f $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; done
	@mkdir -p $(REPORT_DIR)
endef

# Clock insertion delay and skew, one session a corner
slow_LIBS = $(SLOW_LIBS)
fast_LIBS = $(FAST_LIBS)
clock_run = CORNER=$(1) CORNER_LIBS="$($(1)_LIBS)" CLOCK_REPORT=$(REPORT_DIR)/$(2).rpt CLOCK_CHANGE=$(3) \
  LAYOUT_DB=$(ROUTE_DB) LAYOUT_SPEF=$(ROUTE_SPEF) CLOCK_SDC=$(FLOW_SDC) CLOCK_NAME=clk \
  CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
  $(PNR) $(SCRIPTS)/clock_report.tcl > $(REPORT_DIR)/$(2).log 2>&1

clock-report:
	$(require_route)
	@for corner in slow fast; do echo "clock-report: $$corner corner, log in $(REPORT_DIR)/clock_$$corner.log"; done
	@$(call clock_run,slow,clock_slow); slow=$$?; grep "^clock_report:" $(REPORT_DIR)/clock_slow.log || \
	  tail -20 $(REPORT_DIR)/clock_slow.log; \
	  $(call clock_run,fast,clock_fast); fast=$$?; grep "^clock_report:" $(REPORT_DIR)/clock_fast.log || \
	  tail -20 $(REPORT_DIR)/clock_fast.log; \
	  test $$slow -eq 0 -a $$fast -eq 0

# Show that a clock leaf with a heavy load is caught
clock-report-fails:
	$(require_route)
	@echo "clock-report-fails: expecting the clock report to reject the tree with $(CLOCK_BAD_CASE)"
	@if $(call clock_run,slow,clock_fails,$(CLOCK_BAD_CASE)); then \
	  cat $(REPORT_DIR)/clock_fails.log; echo "clock-report-fails: FAIL, the loaded leaf passed"; exit 1; fi
	@grep "^clock_report:" $(REPORT_DIR)/clock_fails.log || tail -20 $(REPORT_DIR)/clock_fails.log
	@grep -q "^clock_report: slow clk skew .* FAIL" $(REPORT_DIR)/clock_fails.log || \
	  (echo "clock-report-fails: FAIL, the report failed for another reason"; exit 1)
	@echo "clock-report-fails: PASS, the late leaf was caught"

# Show that a gate driving a few flops without a tree is caught
clock-report-gated-fails:
	$(require_route)
	@echo "clock-report-gated-fails: expecting the clock report to reject the gated net of $(CLOCK_GATED_BAD_CASE)"
	@if $(call clock_run,slow,clock_gated_fails,$(CLOCK_GATED_BAD_CASE)); then \
	  cat $(REPORT_DIR)/clock_gated_fails.log; echo "clock-report-gated-fails: FAIL, the bare gated net passed"; exit 1; fi
	@grep "^clock_report:\|^clock_bare_gate:" $(REPORT_DIR)/clock_gated_fails.log | grep -v "buffered yes$$" || \
	  tail -20 $(REPORT_DIR)/clock_gated_fails.log
	@grep -q "^clock_report: gate clock_bare_gate sinks 8 buffered no$$" $(REPORT_DIR)/clock_gated_fails.log && \
	  grep -q "^clock_report: gated nets with ten sinks or fewer unbuffered: 1 FAIL$$" $(REPORT_DIR)/clock_gated_fails.log || \
	  (echo "clock-report-gated-fails: FAIL, the report failed for another reason"; exit 1)
	@echo "clock-report-gated-fails: PASS, the bare gated net was caught"

# Routed layout gates, one session a mode and corner
# The layout's own figures come from the functional session at the slow
# corner, since they are the same in every session.
route_run = CORNER=$(2) MODE=$(1) MODE_SDC=$(MODE_SDC_PREFIX)$(1).sdc CORNER_LIBS="$($(2)_LIBS)" \
  ROUTE_PHYSICAL=$(if $(filter func-slow,$(1)-$(2)),1,0) ROUTE_CHANGE=$(3) \
  LAYOUT_DB=$(ROUTE_DB) LAYOUT_SPEF=$(ROUTE_SPEF) $(PNR) $(SCRIPTS)/route_figures.tcl > $(REPORT_DIR)/$(4).log 2>&1
route_logs = $(foreach mode,$(ROUTE_MODES),$(foreach corner,slow fast,$(REPORT_DIR)/route_$(mode)_$(corner).log))

check-route:
	$(require_route)
	@echo "check-route: $(ROUTE_MODES) at slow and fast, logs in $(REPORT_DIR)/route_*.log"
	@$(foreach mode,$(ROUTE_MODES),$(foreach corner,slow fast,$(call route_run,$(mode),$(corner),,route_$(mode)_$(corner)) &)) wait
	python3 $(SCRIPTS)/check_route.py --design $(DESIGN) --logs $(route_logs) --drc $(ROUTE_DRC) --pending $(PENDING)

# Show that a setup miss is caught unless a pending row lists it
check-route-fails:
	$(require_route)
	@echo "check-route-fails: expecting the routed layout gates to reject the layout with $(ROUTE_BAD_CASE)"
	@$(call route_run,func,slow,$(ROUTE_BAD_CASE),route_fails)
	@if python3 $(SCRIPTS)/check_route.py --design $(DESIGN) --logs $(REPORT_DIR)/route_fails.log --drc $(ROUTE_DRC) \
	  --pending /dev/null > $(REPORT_DIR)/check_route_fails.log; then \
	  cat $(REPORT_DIR)/check_route_fails.log; echo "check-route-fails: FAIL, the setup miss passed"; exit 1; fi
	@cat $(REPORT_DIR)/check_route_fails.log
	@grep -q "^check_route: slack .*setup/func/slow .* FAIL$$" $(REPORT_DIR)/check_route_fails.log || \
	  (echo "check-route-fails: FAIL, the gates failed for another reason"; exit 1)
	@echo "check-route-fails: PASS, the setup miss was caught"
	@echo "check-route-fails: expecting the same miss to pass when $(ROUTE_BAD_PENDING) lists it"
	@python3 $(SCRIPTS)/check_route.py --design $(DESIGN) --logs $(REPORT_DIR)/route_fails.log --drc $(ROUTE_DRC) \
	  --pending $(ROUTE_BAD_PENDING) > $(REPORT_DIR)/check_route_pending.log || { cat $(REPORT_DIR)/check_route_pending.log; \
	  echo "check-route-fails: FAIL, the listed miss still failed"; exit 1; }
	@grep "pending\|PASS" $(REPORT_DIR)/check_route_pending.log
	@echo "check-route-fails: PASS, the pending row let the listed miss through"

# Memory BIST through the test access port on the layout netlist
# Release 3.0's metric store is two pairs of single-port macros, whose
# instance paths the testbench takes when PAIRED_STORE is set.
BIST_DIR = $(VERIFY_DIR)/bist/$(LAYOUT_STAGE)
BIST_SIM = $(SIM) $(CELL_MODELS) tests/bist/bist_tap_tb.sv --top bist_tap_tb -GENGINES=$(ENGINES) -GCHAINS=$(SCAN_CHAINS) \
  $(if $(filter $(PAIRED_STORE_CONFIGS),$(CONFIG)),-GPAIRED_STORE=1) -GCLK_PERIOD_NS=$(BIST_CLK_PERIOD_NS)
# The design file's clk period, 6.667 ns for release 4.0
BIST_CLK_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

bist-sim bist-sim-fails: LAYOUT_DB = $(ROUTE_DB)

bist-sim:
	$(export_layout)
	@mkdir -p $(BIST_DIR)
	@echo "bist-sim: simulating, log in $(BIST_DIR)/bist_sim.log"
	@start=$$(date +%s); $(BIST_SIM) $(LAYOUT_DIR)/netlist.v > $(BIST_DIR)/bist_sim.log 2>&1; status=$$?; \
	  grep "^bist:\|BIST\|rror" $(BIST_DIR)/bist_sim.log; \
	  echo "bist-sim: simulation took $$(( $$(date +%s) - start )) s"; exit $$status

# Show that a macro whose BIST enable is tied off is caught
bist-sim-fails:
	$(export_layout)
	@mkdir -p $(BIST_DIR)
	@echo "bist-sim-fails: expecting the BIST simulation to reject a netlist with $(BIST_CUT_MACRO)/$(BIST_CUT_PIN) tied off"
	python3 $(SCRIPTS)/tie_pin.py $(LAYOUT_DIR)/netlist.v $(BIST_DIR)/netlist_tied.v \
	  --instance '$(BIST_CUT_MACRO)' --pin $(BIST_CUT_PIN) --value 0
	@if $(BIST_SIM) $(BIST_DIR)/netlist_tied.v > $(BIST_DIR)/bist_sim_fails.log 2>&1; then \
	  cat $(BIST_DIR)/bist_sim_fails.log; echo "bist-sim-fails: FAIL, the tied macro passed"; exit 1; fi
	@grep "FAIL" $(BIST_DIR)/bist_sim_fails.log
	@grep -q "^bist: FAIL BIST_STATUS .* $(BIST_CUT_NAME) " $(BIST_DIR)/bist_sim_fails.log || \
	  (echo "bist-sim-fails: FAIL, the simulation failed for another reason"; exit 1)
	@echo "bist-sim-fails: PASS, the tied BIST enable was caught"

# Hand-off views
# Each corner's views come from a session of its own. The timing models read
# a copy of the functional constraints without set_driving_cell.
HANDOFF_WORK = $(REPORT_DIR)/handoff
handoff_corner = CORNER=$(1) CORNER_LIBS="$($(1)_LIBS)" HANDOFF_SHARED=$(if $(filter slow,$(1)),1,0) \
  LAYOUT_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_WORK)/constraints/$(notdir $(FLOW_SDC)) \
  $(PNR) $(SCRIPTS)/handoff_corner.tcl > $(HANDOFF_WORK)/$(1).log 2>&1
handoff_mode = MODE=$(1) MODE_SDC=constraints/$(HANDOFF_MODE_PREFIX)$(1).sdc CORNER_LIBS="$(SLOW_LIBS)" LAYOUT_DB=$(HANDOFF_DB) \
  LAYOUT_SPEF=$(HANDOFF_SPEF_SLOW) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) $(SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1).log 2>&1

handoff-views:
	@test -f $(HANDOFF_DB) || { echo "handoff: FAIL, $(HANDOFF_DB) is missing"; exit 1; }
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/constraints
	@sed '/^ *set_driving_cell/d' $(PORT_CONSTRAINTS) > $(HANDOFF_WORK)/constraints/$(notdir $(PORT_CONSTRAINTS))
	@cp $(FLOW_SDC) $(HANDOFF_SDC_SOURCES) $(HANDOFF_WORK)/constraints/
	@echo "handoff: views of $(HANDOFF_DB), logs in $(HANDOFF_WORK)"
	@$(foreach corner,slow fast,($(call handoff_corner,$(corner)) || echo $(corner) >> $(HANDOFF_WORK)/failed) &) \
	  $(foreach mode,$(ROUTE_MODES),($(call handoff_mode,$(mode)) || echo $(mode) >> $(HANDOFF_WORK)/failed) &) wait
	@grep -h "^handoff:" $(HANDOFF_WORK)/*.log
	@if test -s $(HANDOFF_WORK)/failed; then for session in $$(cat $(HANDOFF_WORK)/failed); do \
	  echo "handoff: FAIL, the $$session session stopped:"; tail -3 $(HANDOFF_WORK)/$$session.log $(HANDOFF_WORK)/sdc_$$session.log 2>/dev/null; \
	  done; exit 1; fi

# Port timing of the models against the layout, one session a corner
# Each session reads the corner's hand-off SPEF and the constraints that its
# model was written from.
define require_handoff
	@for file in $(HANDOFF_DB) $(HANDOFF_WORK)/constraints/$(notdir $(FLOW_SDC)) \
	  $(foreach corner,slow fast,$(HANDOFF_DIR)/lib/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/spef/$(DESIGN)_$(corner).spef); do \
	  test -f $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; done
endef
port_timing_run = CORNER=$(1) CORNER_LIBS="$($(1)_LIBS)" LAYOUT_DB=$(HANDOFF_DB) \
  LAYOUT_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN)_$(1).spef PORT_SDC=$(HANDOFF_WORK)/constraints/$(notdir $(FLOW_SDC)) \
  PORT_CHANGE=$(2) $(PNR) $(SCRIPTS)/port_timing.tcl > $(HANDOFF_WORK)/$(3).log 2>&1
port_timing_check = python3 $(SCRIPTS)/check_port_timing.py --corner $(1) --lib $(HANDOFF_DIR)/lib/$(DESIGN)_$(1).lib \
  --log $(HANDOFF_WORK)/$(2).log --tolerance $(PORT_TIMING_TOLERANCE) --derate $(TIMING_DERATE)

check-port-timing:
	$(require_handoff)
	@echo "check-port-timing: slow and fast, logs in $(HANDOFF_WORK)/port_timing_*.log"
	@$(foreach corner,slow fast,$(call port_timing_run,$(corner),,port_timing_$(corner)) &) wait
	@status=0; for corner in slow fast; do \
	  $(call port_timing_check,$$corner,port_timing_$$corner) || { tail -3 $(HANDOFF_WORK)/port_timing_$$corner.log; status=1; }; \
	  done; exit $$status

# Show that an output later than its model is caught
check-port-timing-fails:
	$(require_handoff)
	@echo "check-port-timing-fails: expecting the port timing check to reject the slow model against the layout with $(PORT_TIMING_BAD_CASE)"
	@$(call port_timing_run,slow,$(PORT_TIMING_BAD_CASE),port_timing_fails)
	@if $(call port_timing_check,slow,port_timing_fails) > $(HANDOFF_WORK)/check_port_timing_fails.log; then \
	  cat $(HANDOFF_WORK)/check_port_timing_fails.log; echo "check-port-timing-fails: FAIL, the late output passed"; exit 1; fi
	@grep "FAIL" $(HANDOFF_WORK)/check_port_timing_fails.log
	@grep -q "^port_timing: slow out_valid\[0\] clock-to-output rise max .* FAIL$$" $(HANDOFF_WORK)/check_port_timing_fails.log || \
	  (echo "check-port-timing-fails: FAIL, the check failed for another reason"; exit 1)
	@echo "check-port-timing-fails: PASS, the late lane output was caught"

# Worst path of each timing class at the slow corner, functional mode
# Each line gives the class's worst setup slack and the clock period that the
# class alone would allow, for a later speed grade.
.PHONY: timing-classes
timing-classes:
	$(require_route)
	@mkdir -p $(REPORT_DIR)
	@echo "timing-classes: $(ROUTE_DB) at the slow corner, log in $(REPORT_DIR)/timing_classes.log"
	@CORNER=slow CORNER_LIBS="$(slow_LIBS)" MODE_SDC=$(MODE_SDC_PREFIX)func.sdc LAYOUT_DB=$(ROUTE_DB) LAYOUT_SPEF=$(ROUTE_SPEF) \
	  $(PNR) $(SCRIPTS)/timing_classes.tcl > $(REPORT_DIR)/timing_classes.log 2>&1 || \
	  { grep "^timing_classes:" $(REPORT_DIR)/timing_classes.log; tail -5 $(REPORT_DIR)/timing_classes.log; exit 1; }
	@grep "^timing_classes:" $(REPORT_DIR)/timing_classes.log | tee $(REPORT_DIR)/timing_classes.rpt

# Every failing setup endpoint of the routed layout, grouped by class
# One session a mode at the slow corner with the extracted wires; the
# classes, their worst slack, total negative slack and endpoint count go to
# $(TIMING_GROUP_DIR)/groups.md and each class's worst path to the mode's log.
# A failing endpoint that no class takes fails the target.
MODE_SDC_PREFIX ?= constraints/
TIMING_GROUP_DIR ?= $(REPORT_DIR)/timing_groups
timing_groups_run = CORNER=slow CORNER_LIBS="$(slow_LIBS)" MODE=$(1) MODE_SDC=$(MODE_SDC_PREFIX)$(1).sdc \
  GROUP_DIR=$(2) GROUP_SCRIPT=$(SCRIPTS)/timing_groups.py LAYOUT_DB=$(3) LAYOUT_SPEF=$(4) \
  $(PNR) $(SCRIPTS)/timing_groups.tcl > $(2)/$(1).log 2>&1
define timing_groups_all
	@rm -rf $(1) && mkdir -p $(1)
	@echo "$@: $(2) at the slow corner under $(MODE_SDC_PREFIX)*.sdc, logs in $(1)"
	@$(foreach mode,func shift capture,$(call timing_groups_run,$(mode),$(1),$(2),$(3)) &) wait
	@status=0; for mode in func shift capture; do grep "^timing_groups:" $(1)/$$mode.log | grep -v "worst path of" || true; \
	  grep -q "^timing_groups: done" $(1)/$$mode.log || { tail -3 $(1)/$$mode.log; status=1; }; done; \
	  test $$status -eq 0 || { echo "$@: FAIL"; exit 1; }
	@python3 $(SCRIPTS)/timing_groups.py table --tables $(foreach mode,func shift capture,$(1)/groups_$(mode).txt) --out $(1)/groups.md
endef

.PHONY: timing-groups trial-timing trial-classes
timing-groups:
	$(require_route)
	$(call timing_groups_all,$(TIMING_GROUP_DIR),$(ROUTE_DB),$(ROUTE_SPEF:.spef=_slow.spef))

# Release 3.0's routed database (its ECO stage) at release 4.0's constraints
# make CONFIG=katsura_siso_hs trial-timing trial-classes
TRIAL_DB = build/katsura_siso_sp/eco.odb
TRIAL_SPEF = build/katsura_siso_sp/eco.spef
TRIAL_DIR = build/katsura_siso_hs/trial_timing
define require_trial
	@test "$(CONFIG)" = katsura_siso_hs || { echo "$@: FAIL, run it as make CONFIG=katsura_siso_hs $@"; exit 1; }
	@for file in $(TRIAL_DB) $(TRIAL_SPEF:.spef=_slow.spef); do \
	  test -f $$file || { echo "$@: FAIL, $$file is missing: make CONFIG=katsura_siso_sp eco"; exit 1; }; done
endef
trial-timing:
	$(require_trial)
	$(call timing_groups_all,$(TRIAL_DIR),$(TRIAL_DB),$(TRIAL_SPEF:.spef=_slow.spef))

trial-classes:
	$(require_trial)
	@mkdir -p $(TRIAL_DIR)
	@CORNER=slow CORNER_LIBS="$(slow_LIBS)" MODE_SDC=$(MODE_SDC_PREFIX)func.sdc LAYOUT_DB=$(TRIAL_DB) LAYOUT_SPEF=$(TRIAL_SPEF) \
	  $(PNR) $(SCRIPTS)/timing_classes.tcl > $(TRIAL_DIR)/timing_classes.log 2>&1 || \
	  { grep "^timing_classes:" $(TRIAL_DIR)/timing_classes.log; tail -5 $(TRIAL_DIR)/timing_classes.log; exit 1; }
	@grep "^timing_classes:" $(TRIAL_DIR)/timing_classes.log | tee $(TRIAL_DIR)/timing_classes.rpt
