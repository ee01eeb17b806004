# Release 3.0 testbench
# The derivative's bench is release 2.0's, the locked testbench with the first
# ECO's patch, and sp/tb.patch adds the metric store test to it. Both patches
# go onto a copy, so the locked files stay as they are.

SP_DIR = build/katsura_siso_sp
SP_SRC = $(SP_DIR)/src
SP_BENCH = $(SP_SRC)/tb/siso_tb_pkg.sv $(SP_SRC)/tb/katsura_siso_tb.sv

.PHONY: sp-src

sp-src: $(SP_BENCH)

# Patch a copy of the testbench
$(SP_BENCH) &: $(wildcard tb/*.sv) eco/tb.patch sp/tb.patch
	@echo "sp: patching a copy of the testbench into $(SP_SRC)"
	rm -rf $(SP_SRC)/tb
	mkdir -p $(SP_SRC)
	cp -r tb $(SP_SRC)/
	patch -s -p1 -d $(SP_SRC) < eco/tb.patch
	patch -s -p1 -d $(SP_SRC) < sp/tb.patch

# BIST enable tied off in the failing case of the BIST simulation
# Store macro 2 is pair 1's low half.
ifeq ($(CONFIG),katsura_siso_sp)
BIST_CUT_MACRO = engines[1].u_engine.u_store.pairs[1].halves[0].u_macro
endif

# Clock leaf loaded in the failing case of the clock report
ifeq ($(CONFIG),katsura_siso_sp)
CLOCK_BAD_CASE = tests/cases/clock_heavy_leaf_sp.tcl
endif
