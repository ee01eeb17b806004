# Release 4.0 testbench and settings that release 3.0's checks take
# The derivative's bench is release 3.0's (the locked testbench with the
# first ECO's patch and sp/tb.patch) and hs/tb.patch adds the derivative's
# own tests to a copy of it. The patches go onto a copy, so the locked files
# stay as they are.

HS_DIR = build/katsura_siso_hs
HS_SRC = $(HS_DIR)/src
HS_BENCH = $(HS_SRC)/tb/siso_tb_pkg.sv $(HS_SRC)/tb/katsura_siso_tb.sv

# Configurations whose metric store is two pairs of single-port macros
PAIRED_STORE_CONFIGS = katsura_siso_sp katsura_siso_hs

.PHONY: hs-src

hs-src: $(HS_BENCH)

$(HS_BENCH) &: $(wildcard tb/*.sv) eco/tb.patch sp/tb.patch $(wildcard hs/tb.patch)
	@echo "hs: patching a copy of the testbench into $(HS_SRC)"
	rm -rf $(HS_SRC)/tb
	mkdir -p $(HS_SRC)
	cp -r tb $(HS_SRC)/
	patch -s -p1 -d $(HS_SRC) < eco/tb.patch
	patch -s -p1 -d $(HS_SRC) < sp/tb.patch
	if [ -f hs/tb.patch ]; then patch -s -p1 -d $(HS_SRC) < hs/tb.patch; fi

# BIST enable tied off in the failing case of the BIST simulation, and the
# clock leaf loaded in the failing case of the clock report: release 3.0's
ifeq ($(CONFIG),katsura_siso_hs)
BIST_CUT_MACRO = engines[1].u_engine.u_store.pairs[1].halves[0].u_macro
CLOCK_BAD_CASE = tests/cases/clock_heavy_leaf_sp.tcl
endif

# Mode constraints of the timing reports: clk at 6.667 ns
ifeq ($(CONFIG),katsura_siso_hs)
MODE_SDC_PREFIX = constraints/hs_
endif
