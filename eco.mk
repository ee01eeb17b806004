# First ECO on release 1.0: the LLR clamp register
# The release 1.0 sources stay untouched. The ECO's RTL and testbench are
# patched copies under build/, and its layout is a scripted change of the
# release 1.0 final database.

ECO = katsura_siso_eco1
ECO_DIR = build/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/*.patch)

# Release 1.0 sources and build, whatever CONFIG is
ECO_BASE_DIR = build/katsura_siso
ECO_BASE_NETLIST = $(ECO_BASE_DIR)/synth/$(DESIGN).v
ECO_BASE_FINAL_DIR = $(ECO_BASE_DIR)/final
ECO_BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Refuse the ECO's layout and checks in another configuration
# They take the flow's settings and check folders, which another
# configuration changes. Only the patched sources serve every configuration.
ECO_LAYOUT_TARGETS = eco-netlist eco1 eco1-gds handoff-eco1 handoff-check-eco1 density-eco1 spare-gds-eco1 \
  equiv-eco1 equiv-layout-eco1 eco1-checks signoff-eco1 eco1-record picture-eco1
ifneq ($(CONFIG),katsura_siso)
ifneq ($(filter $(ECO_LAYOUT_TARGETS),$(MAKECMDGOALS)),)
$(error $(filter $(ECO_LAYOUT_TARGETS),$(MAKECMDGOALS)) runs in the release 1.0 configuration only, without CONFIG)
endif
endif

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

# Patch copies of the RTL and testbench
$(ECO_SRC)/design.json: design.json $(ECO_BASE_RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) eco/design.py
	@echo "eco: patching a copy of the sources into $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# Patch the release 1.0 netlist
# The cones are found by function in the synthesized netlist, and the patch
# uses only the cell kinds of the spare groups.
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
ECO_PATCH = $(ECO_DIR)/synth/patch.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-netlist
eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST) $(ECO_PATCH) &: $(ECO_BASE_NETLIST) eco/patch_netlist.py
	@mkdir -p $(ECO_DIR)/synth
	python3 eco/patch_netlist.py --netlist $(ECO_BASE_NETLIST) --liberty $(LIB_SLOW) --out $(ECO_NETLIST) --patch $(ECO_PATCH)

# Choose the spare cells
# Cells on the tightest paths take the nearest spares, and each existing
# signal is taken from the buffered copy nearest the spare.
ECO_SPARES = $(ECO_DIR)/spares.tcl

$(ECO_SPARES): $(ECO_PATCH) $(ECO_BASE_FINAL_DIR)/$(DESIGN).def eco/choose_spares.py scripts/scan_chains.py
	python3 eco/choose_spares.py --def $(ECO_BASE_FINAL_DIR)/$(DESIGN).def --patch $(ECO_PATCH) \
	  --lef $(SC_LEF) $(MACRO_LEFS) --prefix $(SPARE_PREFIX) --out $(ECO_DIR)/spares.json

# Change the release 1.0 final database
# Only metal and via layers change: the stage fails if any cell moved.
ECO_FINAL_DIR = $(ECO_DIR)/final

.PHONY: eco1
eco1: $(ECO_FINAL_DIR)/$(DESIGN).def

ECO_SDC = constraints/eco1_clamp.sdc

$(ECO_FINAL_DIR)/$(DESIGN).def: $(ECO_SPARES) $(ECO_BASE_FINAL_DIR)/$(DESIGN).def flow/eco1.tcl flow/setup.tcl flow/extract.tcl flow/extract_rc.tcl $(ECO_SDC)
	@echo "layout: eco1, log in $(ECO_DIR)/logs/eco1.log"
	@mkdir -p $(ECO_DIR)/logs
	BUILD_DIR=$(ECO_DIR) FINAL_DIR=$(ECO_FINAL_DIR) INPUT_DB=$(ECO_BASE_FINAL_DIR)/$(DESIGN).odb ECO_SPARES=$(ECO_SPARES) ECO_SDC=$(ECO_SDC) \
	  $(PNR) flow/eco1.tcl > $(ECO_DIR)/logs/eco1.log 2>&1 || (tail -20 $(ECO_DIR)/logs/eco1.log; exit 1)
	@grep "^eco1:" $(ECO_DIR)/logs/eco1.log

# Hand-off views of the ECO
# The views and their two checks run as release 1.0's do, on the ECO's final
# database, wires and GDS, with the mode constraints that add the clamp's
# timing.
ECO_HANDOFF = HANDOFF_DB=$(ECO_FINAL_DIR)/$(DESIGN).odb HANDOFF_SPEF_SLOW=$(ECO_DIR)/eco1_slow.spef \
  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_GDS=$(ECO_FINAL_DIR)/$(DESIGN).gds REPORT_DIR=$(ECO_DIR)/reports \
  FLOW_SDC=constraints/eco1_func.sdc HANDOFF_SDC_SOURCES="constraints/func.sdc $(ECO_SDC)" HANDOFF_MODE_PREFIX=eco1_

.PHONY: handoff-eco1 handoff-check-eco1
handoff-eco1:
	@test -f $(ECO_FINAL_DIR)/$(DESIGN).gds || { echo "handoff-eco1: FAIL, run make eco1-gds first"; exit 1; }
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

handoff-check-eco1:
	$(MAKE) --no-print-directory handoff-check check-port-timing-fails $(ECO_HANDOFF)

# Filled GDS of the ECO
.PHONY: eco1-gds density-eco1 equiv-layout-eco1 eco1-checks signoff-eco1
eco1-gds: $(ECO_FINAL_DIR)/$(DESIGN).gds

# Density windows of the ECO's GDS
density-eco1: $(ECO_FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(ECO_DIR)/logs
	@python3 $(SCRIPTS)/density_report.py --gds $< --top $(DESIGN) --threads $(THREADS) > $(ECO_DIR)/logs/density.log; \
	  status=$$?; cat $(ECO_DIR)/logs/density.log; exit $$status

# Own checks of the ECO's layout
# The layout netlist checks get a stage name of their own, because the ECO's
# final database has the same file name as release 1.0's.
ECO_LAYOUT = LAYOUT_DB=$(ECO_FINAL_DIR)/$(DESIGN).odb LAYOUT_STAGE=eco1_final

# The used spare flops take their registers' names in the checked copy
ECO_RENAME = python3 eco/rename_spares.py $(VERIFY_DIR)/equiv_layout/eco1_final/in/netlist.v \
  $(VERIFY_DIR)/equiv_layout/eco1_final/in/netlist.v --spares $(ECO_DIR)/spares.json

equiv-layout-eco1: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory equiv-layout $(ECO_LAYOUT) EQUIV_RTL_FILES="$(ECO_RTL_FILES)" \
	  EQUIV_LAYOUT_RENAME="$(ECO_RENAME)"

eco1-checks: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory density-eco1 spare-gds-eco1
	$(MAKE) --no-print-directory check-layout LAYOUT_CHECK_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def
	$(MAKE) --no-print-directory scan-sim bist-sim bist-faults reset-x-layout $(ECO_LAYOUT)
	$(MAKE) --no-print-directory equiv-layout-eco1
	$(MAKE) --no-print-directory handoff-check-eco1

# Whole sign-off of the ECO
# Release 1.0's final database must exist: make signoff builds it first.
signoff-eco1: $(ECO_SRC)/design.json $(ECO_NETLIST) eco1-gds
	$(MAKE) --no-print-directory handoff-eco1
	signoff run signoff/$(ECO).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff/$(ECO)
	$(MAKE) --no-print-directory eco1-checks

# Table of the spare cells used and list of the rerouted nets, committed in runs/
.PHONY: eco1-record
eco1-record: $(ECO_SPARES) $(ECO_FINAL_DIR)/$(DESIGN).def
	python3 eco/patch_record.py $(ECO_DIR)/spares.json --out runs/eco1_spares.csv
	(echo "# Nets that make eco1 freed and routed again, copied by make eco1-record"; \
	  cat $(ECO_DIR)/reports/eco1_nets.txt) > runs/eco1_nets.txt
