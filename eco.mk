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
