# Katsura-SISO build

# Layout configuration
# Release 1.0 is katsura_siso. Any other configuration reads its own settings
# after flow/config.mk and may override any of them, for example
# make CONFIG=katsura_siso_lp place. A settings file that includes another
# adds that one to FLOW_SETTINGS after the include, so that the files stand
# in the order in which they take effect.
CONFIG = katsura_siso
DESIGN_JSON = design.json
FLOW_SETTINGS = flow/config.mk
include flow/config.mk
ifneq ($(CONFIG),katsura_siso)
include flow/$(CONFIG).mk
FLOW_SETTINGS += flow/$(CONFIG).mk
endif

# Defaults that a configuration may set
# A default below stands unless a settings file above set the variable: a
# value in the environment is not taken. make signoff calls make again for
# each other release, and that call inherits every variable that release
# 1.0's settings export, so a default taken from the environment would be
# release 1.0's value (make check-settings).
# Release 3.0 has a floorplan of its own and no 2P macro.
ifneq ($(origin FLOORPLAN_SCRIPT),file)
FLOORPLAN_SCRIPT = flow/floorplan.tcl
endif
ifneq ($(origin SRAM_MACROS),file)
SRAM_MACROS = $(SRAM_1P) $(SRAM_2P)
endif
# Constraints of the layout; synthesis takes the same file
ifneq ($(origin FLOW_SDC),file)
FLOW_SDC = constraints/func.sdc
endif
export FLOW_SDC
export SYNTH_SDC = $(FLOW_SDC)
# Port constraints that FLOW_SDC sources
ifneq ($(origin PORT_CONSTRAINTS),file)
PORT_CONSTRAINTS = constraints/ports.tcl
endif

export BUILD_DIR = build/$(CONFIG)
export LOG_DIR = $(BUILD_DIR)/logs
export FLOW_DIR = flow
export SYNTH_DIR = $(BUILD_DIR)/synth
export SYNTH_FILE_LIST = $(SYNTH_DIR)/files.f
export NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export FINAL_DIR = $(BUILD_DIR)/final
export SIGNOFF_SDC_DIR = /opt/signoff

LAYOUT_SETTINGS := $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(FLOW_SETTINGS) | awk '!seen[$$0]++') FLOW_SDC
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SCRIPTS = scripts

# Folders and settings of the own checks
# Release 1.0 keeps its check results under build/ and its checks read
# flow/config.mk. Another configuration keeps them in its build folder, and
# its settings are joined into one file there, because a check reads one.
ifeq ($(CONFIG),katsura_siso)
CHECK_ROOT = build
CHECK_SETTINGS = flow/config.mk
else
CHECK_ROOT = $(BUILD_DIR)
CHECK_SETTINGS = $(BUILD_DIR)/settings.mk
endif

# Pin order
# Release 2.0 keeps release 1.0's pins on the same edges in the same order.
# lp/pin_order.txt lists them as release 1.0's final DEF has them; make
# pin-order-release10 writes it again from that DEF.
PIN_ORDER_FILE = lp/pin_order.txt
ifeq ($(CONFIG),katsura_siso_lp)
PIN_ORDER_ARGS = --pin-order $(PIN_ORDER_FILE)
endif

# Bad layouts that the layout checks must reject
# Layout files are built, never committed: the script writes them here.
BAD_CASES_DIR = build/cases
BAD_CASES = $(addprefix $(BAD_CASES_DIR)/,floorplan_west_lane.def floorplan_far_spares.def \
  layout_short_chain.def layout_sync_end.def views_moved_pin.lef views_moved_pin.gds.txt views_moved_pin.pins)
$(BAD_CASES) &: tests/cases/make_bad_layouts.py
	python3 tests/cases/make_bad_layouts.py $(BAD_CASES_DIR)

include eco.mk
include tools/tools.mk
include tools/verify.mk
include tests/proofs/proofs.mk
include sp/sp.mk
include hs/hs.mk

.PHONY: all synth floorplan place cts route eco final gds density density-fails spare-gds spare-gds-eco1 spare-gds-fails drc-extra early check-floorplan check-floorplan-fails \
  picture readme-picture clean
.DELETE_ON_ERROR:

all: place

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(FINAL_DIR)/$(DESIGN).def
gds: $(FINAL_DIR)/$(DESIGN).gds

# Stage inputs
# Each stage reruns only when the content of its inputs changes. A sum file
# is rewritten only when the sums differ, so its time stamp moves with content.
synth_inputs = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC)
synth_settings = DESIGN LIB_SLOW MACRO_LIBS_SLOW TECH_LEF SC_LEF MACRO_LEFS SYNTH_DONT_USE \
  CLOCK_GATE_CELL SYNTH_KEEP_MODULES SYNTH_SDC
floorplan_inputs = $(NETLIST) flow/setup.tcl $(FLOORPLAN_SCRIPT) $(FLOW_SETTINGS) $(FLOW_SDC)
floorplan_settings = $(LAYOUT_SETTINGS)
floorplan_input =
floorplan_script = $(FLOORPLAN_SCRIPT)
place_inputs = $(BUILD_DIR)/floorplan.odb flow/setup.tcl flow/place.tcl flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
place_settings = $(LAYOUT_SETTINGS)
place_input = $(BUILD_DIR)/floorplan.odb
cts_inputs = $(BUILD_DIR)/place.odb flow/setup.tcl flow/cts.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(PORT_CONSTRAINTS)
cts_settings = $(LAYOUT_SETTINGS) CTS_TOOL_ARGS REPAIR_HELD_ARGS REPAIR_SETUP_ARGS
cts_input = $(BUILD_DIR)/place.odb
route_inputs = $(BUILD_DIR)/cts.odb flow/setup.tcl flow/route.tcl flow/extract.tcl flow/extract_rc.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(PORT_CONSTRAINTS)
route_settings = $(LAYOUT_SETTINGS) REPAIR_SETUP_ARGS
route_input = $(BUILD_DIR)/cts.odb
eco_inputs = $(BUILD_DIR)/route.odb flow/setup.tcl flow/eco.tcl flow/extract.tcl flow/extract_rc.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(PORT_CONSTRAINTS)
eco_settings = $(LAYOUT_SETTINGS) REPAIR_HELD_ARGS REPAIR_SETUP_ARGS
eco_input = $(BUILD_DIR)/route.odb
final_inputs = $(BUILD_DIR)/eco.odb flow/setup.tcl flow/final.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
final_settings = $(LAYOUT_SETTINGS)

$(BUILD_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@echo "$(foreach name,$($*_settings),$(name)=$($(name)))" >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD_DIR)/synth.sum: $(SYNTH_FILE_LIST)

$(SYNTH_FILE_LIST): $(DESIGN_JSON)
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $@

$(BUILD_DIR)/floorplan.sum: $(NETLIST)
$(BUILD_DIR)/place.sum: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/cts.sum: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/route.sum: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/eco.sum: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/final.sum: $(BUILD_DIR)/eco.odb

FORCE:

# Settings of another configuration, joined for the checks
ifneq ($(CONFIG),katsura_siso)
$(CHECK_SETTINGS): $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	cat $^ > $@
endif

# Final database
# The routed database with its supplies connected once more, in a folder of
# its own beside the GDS.
$(FINAL_DIR)/$(DESIGN).def: $(BUILD_DIR)/final.sum
	@echo "layout: final, log in $(LOG_DIR)/final.log"
	@mkdir -p $(LOG_DIR) $(FINAL_DIR)
	INPUT_DB=$(BUILD_DIR)/eco.odb $(PNR) flow/final.tcl > $(LOG_DIR)/final.log 2>&1 || (tail -20 $(LOG_DIR)/final.log; exit 1)

# GDS
# The DEF is streamed with the kit's cell and SRAM layouts, and the metal,
# Activ and GatPoly fill then goes into the top cell. The rules serve every
# final folder, the ECO's too, and log beside it.
%/$(DESIGN)_unfilled.gds: %/$(DESIGN).def flow/stream.py
	@mkdir -p $(@D)/../logs
	@echo "gds: stream, log in $(@D)/../logs/stream.log"
	python3 flow/stream.py --def $< --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --map $(GDS_LAYER_MAP) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --out $@ > $(@D)/../logs/stream.log 2>&1 || (tail -20 $(@D)/../logs/stream.log; exit 1)
	@grep "^stream:" $(@D)/../logs/stream.log

%/$(DESIGN).gds: fill_args = --margin $(FILL_MARGIN) --macros $(SRAM_MACROS) \
  --macro-margin $(FILL_MACRO_MARGIN) --tiles $(FILL_TILE_LAYERS) $(if $(FILL_TILE_KEEP),--tile-keep $(FILL_TILE_KEEP))
%/$(DESIGN).gds: %/$(DESIGN)_unfilled.gds flow/fill.py $(FLOW_SETTINGS)
	@echo "gds: fill, log in $(@D)/../logs/fill.log"
	python3 flow/fill.py mark --gds $< --top $(DESIGN) $(fill_args) --out $(@D)/$(DESIGN)_fill_input.gds \
	  > $(@D)/../logs/fill.log 2>&1 || (tail -20 $(@D)/../logs/fill.log; exit 1)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_FILLER) $(KIT_FILL_OPTIONS) \
	  -rd output_file=$(@D)/$(DESIGN)_kit_fill.gds $(@D)/$(DESIGN)_fill_input.gds \
	  >> $(@D)/../logs/fill.log 2>&1 || (tail -20 $(@D)/../logs/fill.log; exit 1)
	python3 flow/fill.py merge --gds $< --top $(DESIGN) $(fill_args) --fill $(@D)/$(DESIGN)_kit_fill.gds \
	  --threads $(THREADS) --out $@ >> $(@D)/../logs/fill.log 2>&1 || (tail -20 $(@D)/../logs/fill.log; exit 1)
	rm -f $(@D)/$(DESIGN)_fill_input.gds $(@D)/$(DESIGN)_kit_fill.gds
	@grep "^fill:" $(@D)/../logs/fill.log

# Density windows of the final GDS
density: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(LOG_DIR)
	@python3 $(SCRIPTS)/density_report.py --gds $< --top $(DESIGN) --threads $(THREADS) > $(LOG_DIR)/density.log; \
	  status=$$?; cat $(LOG_DIR)/density.log; exit $$status

# Show that the report catches the GDS before fill
density-fails: $(FINAL_DIR)/$(DESIGN)_unfilled.gds
	@mkdir -p $(LOG_DIR)
	@echo "density-fails: expecting the density report to reject $<"
	@if python3 $(SCRIPTS)/density_report.py --gds $< --top $(DESIGN) --threads $(THREADS) > $(LOG_DIR)/density_fails.log; then \
	  cat $(LOG_DIR)/density_fails.log; echo "density-fails: FAIL, the report passed the GDS without fill"; exit 1; fi
	@cat $(LOG_DIR)/density_fails.log
	@grep -q "miss: Metal2 global" $(LOG_DIR)/density_fails.log || \
	  (echo "density-fails: FAIL, the report failed for another reason"; exit 1)
	@echo "density-fails: PASS, the thin Metal2 of the GDS without fill was caught"

# Spare cells of the final GDS
SPARE_GDS_BAD = $(BUILD_DIR)/$(DESIGN)_spare_removed.gds
SPARE_DEF_BAD = $(BUILD_DIR)/$(DESIGN)_spare_used.def
spare_report = python3 $(SCRIPTS)/spare_report.py --top $(DESIGN) --settings $(CHECK_SETTINGS) --lef $(SC_LEF)

spare-gds: $(FINAL_DIR)/$(DESIGN).gds $(CHECK_SETTINGS)
	@mkdir -p $(LOG_DIR)
	@$(spare_report) --gds $< --def $(FINAL_DIR)/$(DESIGN).def > $(LOG_DIR)/spare_gds.log; \
	  status=$$?; cat $(LOG_DIR)/spare_gds.log; exit $$status

# Spare cells of the first ECO's GDS
# The ECO used spares in metal only, so a distance to the nearest tied spare
# or whole group beyond the limit passes only as a row of signoff/pending.
spare-gds-eco1: $(ECO_FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(ECO_DIR)/logs
	@$(spare_report) --gds $< --def $(ECO_FINAL_DIR)/$(DESIGN).def --name eco1 --pending signoff/pending \
	  > $(ECO_DIR)/logs/spare_gds.log; status=$$?; cat $(ECO_DIR)/logs/spare_gds.log; exit $$status

# Show that the report catches a GDS without one spare group
# The copy lacks the group whose loss leaves a cell farthest from the others,
# and is deleted once the check has failed as expected.
spare-gds-fails: $(FINAL_DIR)/$(DESIGN).gds $(CHECK_SETTINGS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)
	python3 $(SCRIPTS)/spare_report.py --gds $< --top $(DESIGN) --settings $(CHECK_SETTINGS) --remove-group $(SPARE_GDS_BAD)
	@echo "spare-gds-fails: expecting the spare report to reject $(SPARE_GDS_BAD)"
	@if $(spare_report) --gds $(SPARE_GDS_BAD) --def $(FINAL_DIR)/$(DESIGN).def > $(LOG_DIR)/spare_gds_fails.log; then \
	  cat $(LOG_DIR)/spare_gds_fails.log; echo "spare-gds-fails: FAIL, the report passed the GDS without a group"; exit 1; fi
	@cat $(LOG_DIR)/spare_gds_fails.log
	@grep -q "^spare_report: distance *FAIL largest" $(LOG_DIR)/spare_gds_fails.log || \
	  (echo "spare-gds-fails: FAIL, the report failed for another reason"; exit 1)
	@rm -f $(SPARE_GDS_BAD)
	@echo "spare-gds-fails: PASS, the cell out of reach of every remaining group was caught"
	$(spare_report) --gds $< --def $(FINAL_DIR)/$(DESIGN).def --use-spares $(SPARE_DEF_BAD)
	@echo "spare-gds-fails: expecting the spare report to reject $(SPARE_DEF_BAD) with the GDS unchanged"
	@if $(spare_report) --gds $< --def $(SPARE_DEF_BAD) > $(LOG_DIR)/spare_gds_used.log; then \
	  cat $(LOG_DIR)/spare_gds_used.log; echo "spare-gds-fails: FAIL, the report passed a group with two used cells"; exit 1; fi
	@cat $(LOG_DIR)/spare_gds_used.log
	@grep -q "^spare_report: against DEF *ok" $(LOG_DIR)/spare_gds_used.log && \
	  grep -q "^spare_report: tied flop *FAIL largest" $(LOG_DIR)/spare_gds_used.log && \
	  grep -q "^spare_report: tied mux2 *FAIL largest" $(LOG_DIR)/spare_gds_used.log || \
	  (echo "spare-gds-fails: FAIL, the report failed for another reason"; exit 1)
	@rm -f $(SPARE_DEF_BAD)
	@echo "spare-gds-fails: PASS, the used flop and MUX2 no longer count as spares"
	@echo "spare-gds-fails: expecting the first ECO's pending rows to fail on release 1.0, whose distances pass"
	@grep -q "^spare_distance_eco1_" signoff/pending || \
	  (echo "spare-gds-fails: FAIL, signoff/pending has no spare_distance_eco1_ row to try"; exit 1)
	@if $(spare_report) --gds $< --def $(FINAL_DIR)/$(DESIGN).def --name eco1 --pending signoff/pending \
	  > $(LOG_DIR)/spare_gds_stale.log; then \
	  cat $(LOG_DIR)/spare_gds_stale.log; echo "spare-gds-fails: FAIL, the report passed rows under which nothing fails"; exit 1; fi
	@cat $(LOG_DIR)/spare_gds_stale.log
	@grep -q "^spare_report: pending *FAIL spare_distance_eco1_" $(LOG_DIR)/spare_gds_stale.log || \
	  (echo "spare-gds-fails: FAIL, the report failed for another reason"; exit 1)
	@echo "spare-gds-fails: PASS, pending rows under which nothing fails were caught"

# The kit's extra DRC rules, once on the final GDS
# They run on one core for over an hour, so they stay out of CI and of the
# sign-off of record, which keeps the release setting. The settings are a
# copy of the sign-off's with the extra rules turned on.
DRC_EXTRA_TOML = build/signoff/$(CONFIG)_extra_rules.toml
drc-extra: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(CONFIG).toml > $(DRC_EXTRA_TOML)
	@grep -q '^extra_rules = true$$' $(DRC_EXTRA_TOML) || (echo "drc-extra: FAIL, the settings have no extra_rules line to turn on"; exit 1)
	signoff run $(DRC_EXTRA_TOML) --only drc --out build/signoff/$(CONFIG).drc-extra

# Early sign-off on the placed design
early: $(BUILD_DIR)/place.odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD_DIR)/place.def --out build/signoff/$(CONFIG).early

# Floorplan check
check-floorplan: $(BUILD_DIR)/place.odb $(CHECK_SETTINGS)
	python3 $(SCRIPTS)/check_floorplan.py --def $(BUILD_DIR)/place.def --settings $(CHECK_SETTINGS) \
	  --lef $(SC_LEF) $(MACRO_LEFS) --scan-chains $(SCAN_CHAINS) $(PIN_ORDER_ARGS)

# Write release 1.0's pin order from its final DEF
.PHONY: pin-order-release10 check-pin-order-fails
pin-order-release10:
	@test "$(CONFIG)" = katsura_siso || { echo "$@: FAIL, it reads release 1.0's layout: run it without CONFIG"; exit 1; }
	@test -f $(FINAL_DIR)/$(DESIGN).def || { echo "$@: FAIL, $(FINAL_DIR)/$(DESIGN).def is missing"; exit 1; }
	python3 $(SCRIPTS)/check_floorplan.py --def $(FINAL_DIR)/$(DESIGN).def --settings $(CHECK_SETTINGS) \
	  --lef $(SC_LEF) --write-pin-order $(PIN_ORDER_FILE)

# Show that the pin order check catches two pins in swapped places: a copy of
# the list with the first two south-edge pins swapped, against the placed DEF
# of release 2.0, 3.0 or 4.0
check-pin-order-fails:
	@test -n "$(PIN_ORDER_ARGS)" || { echo "$@: FAIL, run it as make CONFIG=katsura_siso_lp, katsura_siso_sp or katsura_siso_hs $@"; exit 1; }
	@test -f $(BUILD_DIR)/place.def || { echo "$@: FAIL, $(BUILD_DIR)/place.def is missing"; exit 1; }
	@mkdir -p $(BAD_CASES_DIR) $(LOG_DIR)
	@awk '$$1 == "south" && ++n <= 2 { held[n] = $$0; if (n == 2) { print held[2]; print held[1] }; next } { print }' \
	  $(PIN_ORDER_FILE) > $(BAD_CASES_DIR)/pin_order_swapped.txt
	@echo "$@: expecting the pin order check to reject $(BAD_CASES_DIR)/pin_order_swapped.txt"
	@if python3 $(SCRIPTS)/check_floorplan.py --def $(BUILD_DIR)/place.def --settings $(CHECK_SETTINGS) \
	  --lef $(SC_LEF) --checks pins --pin-order $(BAD_CASES_DIR)/pin_order_swapped.txt > $(LOG_DIR)/check_pin_order_fails.log; then \
	  cat $(LOG_DIR)/check_pin_order_fails.log; echo "$@: FAIL, the check passed two swapped pins"; exit 1; fi
	@cat $(LOG_DIR)/check_pin_order_fails.log
	@grep -q "pin order .*FAIL.*south edge: pin 1 is" $(LOG_DIR)/check_pin_order_fails.log || \
	  (echo "$@: FAIL, the check failed for another reason"; exit 1)
	@echo "$@: PASS, the swapped pins were caught"

# Show that the check catches a lane pin on the west edge and spares out of reach
check-floorplan-fails: $(BAD_CASES)
	@echo "check-floorplan-fails: expecting the floorplan check to reject $(BAD_CASES_DIR)/floorplan_west_lane.def"
	@mkdir -p $(LOG_DIR)
	@if python3 $(SCRIPTS)/check_floorplan.py --def $(BAD_CASES_DIR)/floorplan_west_lane.def --settings flow/config.mk \
	  --lef $(SC_LEF) $(MACRO_LEFS) --checks pins > $(LOG_DIR)/check_floorplan_fails.log; then \
	  cat $(LOG_DIR)/check_floorplan_fails.log; echo "check-floorplan-fails: FAIL, the check passed a west-side lane pin"; exit 1; fi
	@cat $(LOG_DIR)/check_floorplan_fails.log
	@grep -q "out_valid\[0\] at .* wanted on the east edge" $(LOG_DIR)/check_floorplan_fails.log || \
	  (echo "check-floorplan-fails: FAIL, the check failed for another reason"; exit 1)
	@echo "check-floorplan-fails: PASS, the west-side lane pin was caught"
	@echo "check-floorplan-fails: expecting the floorplan check to reject $(BAD_CASES_DIR)/floorplan_far_spares.def"
	@if python3 $(SCRIPTS)/check_floorplan.py --def $(BAD_CASES_DIR)/floorplan_far_spares.def --settings flow/config.mk \
	  --lef $(SC_LEF) --checks spares > $(LOG_DIR)/check_floorplan_spares_fails.log; then \
	  cat $(LOG_DIR)/check_floorplan_spares_fails.log; echo "check-floorplan-fails: FAIL, the check passed spares out of reach"; exit 1; fi
	@cat $(LOG_DIR)/check_floorplan_spares_fails.log
	@grep -q "spare distance .*FAIL largest" $(LOG_DIR)/check_floorplan_spares_fails.log || \
	  (echo "check-floorplan-fails: FAIL, the spare check failed for another reason"; exit 1)
	@echo "check-floorplan-fails: PASS, the cell out of reach of every spare group was caught"

# Layout picture
picture: $(BUILD_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(SCRIPTS)/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@grep "^picture:" $(LOG_DIR)/picture.log

# README picture, committed as doc/layout.png
README_PICTURE ?= doc/layout.png
readme-picture: picture
	$(PYTHON_EXE) $(SCRIPTS)/shrink_picture.py $(BUILD_DIR)/place.png $(README_PICTURE) --factor 2

# Pictures of the final layouts, committed as doc/layout_routed.png and doc/eco1_patch.png
# They draw the final DEF as built and do not rebuild it, because a rebuild
# takes hours. Run make final or make eco1 first.
.PHONY: picture-routed picture-eco1

ROUTED_PICTURE ?= $(if $(filter katsura_siso_lp,$(CONFIG)),doc/layout_lp.png,doc/layout_routed.png)

picture-routed:
	@rm -f $(BUILD_DIR)/routed.png
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(SCRIPTS)/picture_routed.tcl > $(LOG_DIR)/picture_routed.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/picture_routed.log; exit 1)
	@grep "^picture:" $(LOG_DIR)/picture_routed.log
	$(PYTHON_EXE) $(SCRIPTS)/shrink_picture.py $(BUILD_DIR)/routed.png $(ROUTED_PICTURE) --factor 4

picture-eco1:
	@rm -f $(ECO_DIR)/eco1_patch.png
	BUILD_DIR=$(ECO_DIR) FINAL_DIR=$(ECO_FINAL_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(SCRIPTS)/picture_eco1.tcl \
	  > $(ECO_DIR)/logs/picture_eco1.log 2>&1 || (tail -20 $(ECO_DIR)/logs/picture_eco1.log; exit 1)
	@grep "^picture:" $(ECO_DIR)/logs/picture_eco1.log
	$(PYTHON_EXE) $(SCRIPTS)/shrink_picture.py $(ECO_DIR)/eco1_patch.png doc/eco1_patch.png --factor 2

clean:
	rm -rf $(BUILD_DIR) build/signoff/$(CONFIG).early

include reports.mk

# Whole sign-off from a clean checkout
# Builds every stage to the filled GDS and the hand-off views, runs the
# sign-off command and then the project's own checks of the final layout,
# first for release 1.0, then for its first ECO, then for releases 2.0, 3.0
# and 4.0.
# One sign-off runs at a time, because each takes most of the memory.
# It runs outside CI, and each failure is the next work.
SIGNOFF_OUT = build/signoff/$(CONFIG)
# Cores of the sign-off run, all when empty
SIGNOFF_JOBS ?=
FINAL_DB = LAYOUT_DB=$(FINAL_DIR)/$(DESIGN).odb

define signoff_checks
	signoff run signoff/$(CONFIG).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out $(SIGNOFF_OUT)
	$(MAKE) density density-fails spare-gds spare-gds-fails clock-report check-layout LAYOUT_CHECK_DEF=$(FINAL_DIR)/$(DESIGN).def
	$(MAKE) scan-sim bist-sim bist-faults reset-x-layout equiv-layout $(FINAL_DB)
endef

# Settings under make signoff
# check-settings runs make for each configuration twice from one clean
# environment, once directly and once from a call with release 1.0's
# settings, as make signoff calls it, and compares the environment that the
# recipes get and each stage's inputs and settings (what its sum file
# holds). check-settings-fails sees it fail on a copy of this Makefile that
# takes SYNTH_SDC from the environment (tests/cases/synth_sdc_env.sed).
SETTINGS_CONFIGS = katsura_siso katsura_siso_lp katsura_siso_sp katsura_siso_hs
SETTINGS_STAGES = synth floorplan place cts route eco final
SETTINGS_MAKEFILE = Makefile
SETTINGS_OUT = build/settings
SETTINGS_ENV = env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" \
  PYTHON_EXE="$$PYTHON_EXE" PDK="$$PDK"
SETTINGS_MAKE = $(SETTINGS_ENV) $(MAKE) -s --no-print-directory -f $(SETTINGS_MAKEFILE)
SETTINGS_BAD_MAKEFILE = $(BAD_CASES_DIR)/Makefile_synth_sdc_env

.PHONY: print-settings print-settings-nested check-settings check-settings-fails
print-settings:
	@env | LC_ALL=C sort | grep -v -E '^(MAKELEVEL|MAKEFLAGS|MFLAGS|MAKEOVERRIDES|NESTED_CONFIG|SHLVL|_)='
	@$(foreach stage,$(SETTINGS_STAGES),echo '$(stage) inputs: $($(stage)_inputs)'; \
	  echo '$(stage) settings: $(foreach name,$($(stage)_settings),$(name)=$($(name)))';)

print-settings-nested:
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CONFIG=$(NESTED_CONFIG) print-settings

check-settings:
	@mkdir -p $(SETTINGS_OUT)
	@status=0; for config in $(SETTINGS_CONFIGS); do \
	  out=$(SETTINGS_OUT)/$$config; \
	  $(SETTINGS_MAKE) CONFIG=$$config print-settings > $$out.direct || \
	    { echo "$@: FAIL, make CONFIG=$$config print-settings failed"; exit 1; }; \
	  $(SETTINGS_MAKE) NESTED_CONFIG=$$config print-settings-nested > $$out.nested || \
	    { echo "$@: FAIL, the nested make CONFIG=$$config print-settings failed"; exit 1; }; \
	  for stage in $(SETTINGS_STAGES); do \
	    grep -q "^$$stage settings: ." $$out.direct || \
	      { echo "$@: FAIL, no $$stage settings for $$config"; exit 1; }; \
	  done; \
	  if diff $$out.direct $$out.nested > $$out.diff; then \
	    echo "$@: $$config: $$(wc -l < $$out.direct) lines of settings the same under make signoff"; \
	  else \
	    echo "$@: $$config differs under make signoff (< direct, > under make signoff):"; \
	    cat $$out.diff; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi

check-settings-fails:
	@mkdir -p $(BAD_CASES_DIR)
	@sed -f tests/cases/synth_sdc_env.sed Makefile > $(SETTINGS_BAD_MAKEFILE)
	@! cmp -s Makefile $(SETTINGS_BAD_MAKEFILE) || \
	  { echo "$@: FAIL, tests/cases/synth_sdc_env.sed changed no line of the Makefile"; exit 1; }
	@if $(MAKE) -s --no-print-directory check-settings SETTINGS_MAKEFILE=$(SETTINGS_BAD_MAKEFILE) \
	  SETTINGS_OUT=$(BAD_CASES_DIR)/settings > $(BAD_CASES_DIR)/settings.log 2>&1; then \
	  cat $(BAD_CASES_DIR)/settings.log; \
	  echo "$@: FAIL, check-settings passed a Makefile that takes SYNTH_SDC from the environment"; exit 1; \
	fi
	@grep "differs under make signoff\|SYNTH_SDC" $(BAD_CASES_DIR)/settings.log | head -4
	@grep -q "^> SYNTH_SDC=constraints/func.sdc" $(BAD_CASES_DIR)/settings.log || \
	  { cat $(BAD_CASES_DIR)/settings.log; echo "$@: FAIL, check-settings failed, but not on SYNTH_SDC"; exit 1; }
	@echo "$@: PASS, check-settings fails on a Makefile that takes SYNTH_SDC from the environment"

.PHONY: signoff signoff-lp signoff-sp signoff-hs
signoff: check-settings gds handoff
	$(signoff_checks)
	$(MAKE) signoff-eco1
	$(MAKE) CONFIG=katsura_siso_lp signoff-lp
	$(MAKE) CONFIG=katsura_siso_sp signoff-sp
	$(MAKE) CONFIG=katsura_siso_hs signoff-hs

# Whole sign-off of release 2.0
# Its testbench is the first ECO's patched copy, so the patched sources are
# made first.
ifeq ($(CONFIG),katsura_siso_lp)
signoff-lp: $(ECO_SRC)/design.json gds handoff
	$(signoff_checks)
else
signoff-lp:
	@echo "signoff-lp: FAIL, run it as make CONFIG=katsura_siso_lp signoff-lp"; exit 1
endif

# Whole sign-off of release 3.0
# Its testbench is a patched copy (make sp-src), so that copy is made first.
# make CONFIG=katsura_siso_sp signoff-sp rebuilds and signs off release 3.0
# alone.
ifeq ($(CONFIG),katsura_siso_sp)
signoff-sp: sp-src gds handoff
	$(signoff_checks)
else
signoff-sp:
	@echo "signoff-sp: FAIL, run it as make CONFIG=katsura_siso_sp signoff-sp"; exit 1
endif

# Whole sign-off of release 4.0
# Its testbench is a patched copy (make hs-src), so that copy is made first,
# and its march check runs on its bench and, bound in, on release 3.0's.
# make CONFIG=katsura_siso_hs signoff-hs rebuilds and signs off release 4.0
# alone.
ifeq ($(CONFIG),katsura_siso_hs)
signoff-hs: hs-src gds handoff
	$(signoff_checks)
	$(MAKE) march-check-fails march-check-sp store-stats
else
signoff-hs:
	@echo "signoff-hs: FAIL, run it as make CONFIG=katsura_siso_hs signoff-hs"; exit 1
endif
