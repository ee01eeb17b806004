# First ECO on release 1.0: the LLR clamp register
# The release 1.0 sources stay untouched. The ECO's RTL and testbench are
# patched copies under build/, and its layout is a scripted change of the
# release 1.0 final database.

ECO = katsura_siso_eco1
ECO_DIR = build/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/*.patch)

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

# Patch copies of the RTL and testbench
$(ECO_SRC)/design.json: design.json $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) eco/design.py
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

$(ECO_NETLIST) $(ECO_PATCH) &: $(NETLIST) eco/patch_netlist.py
	@mkdir -p $(ECO_DIR)/synth
	python3 eco/patch_netlist.py --netlist $(NETLIST) --liberty $(LIB_SLOW) --out $(ECO_NETLIST) --patch $(ECO_PATCH)

# Choose the spare cells
# Cells on the tightest paths take the nearest spares, and each existing
# signal is taken from the buffered copy nearest the spare.
ECO_SPARES = $(ECO_DIR)/spares.tcl

$(ECO_SPARES): $(ECO_PATCH) $(FINAL_DIR)/$(DESIGN).def eco/choose_spares.py scripts/scan_chains.py
	python3 eco/choose_spares.py --def $(FINAL_DIR)/$(DESIGN).def --patch $(ECO_PATCH) \
	  --lef $(SC_LEF) $(MACRO_LEFS) --prefix $(SPARE_PREFIX) --out $(ECO_DIR)/spares.json

# Change the release 1.0 final database
# Only metal and via layers change: the stage fails if any cell moved.
ECO_FINAL_DIR = $(ECO_DIR)/final

.PHONY: eco1
eco1: $(ECO_FINAL_DIR)/$(DESIGN).def

ECO_SDC = constraints/eco1_clamp.sdc

$(ECO_FINAL_DIR)/$(DESIGN).def: $(ECO_SPARES) $(FINAL_DIR)/$(DESIGN).def flow/eco1.tcl flow/setup.tcl flow/extract.tcl flow/extract_rc.tcl $(ECO_SDC)
	@echo "layout: eco1, log in $(ECO_DIR)/logs/eco1.log"
	@mkdir -p $(ECO_DIR)/logs
	BUILD_DIR=$(ECO_DIR) FINAL_DIR=$(ECO_FINAL_DIR) INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb ECO_SPARES=$(ECO_SPARES) ECO_SDC=$(ECO_SDC) \
	  $(PNR) flow/eco1.tcl > $(ECO_DIR)/logs/eco1.log 2>&1 || (tail -20 $(ECO_DIR)/logs/eco1.log; exit 1)
	@grep "^eco1:" $(ECO_DIR)/logs/eco1.log
