# Verification commands

SIM = poppy sim -nospecify --seed 1
EQUIV = eqcheck
VERIFY_DIR = $(CHECK_ROOT)/verify

# Cell and SRAM models
# The kit's SRAM views keep the array in a behavioral core of their own.
SRAM_MODELS = $(PDK_REF)/sg13g2_sram/verilog
CELL_MODELS = $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_MODELS)/$(SRAM_1P).v \
              $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(SRAM_MODELS)/$(SRAM_2P).v

.PHONY: scan-sim scan-sim-fails reset-x reset-x-layout reset-x-fails equiv equiv-layout equiv-fails equiv-eco1

# Layout netlist
# The database is read as it is and never rebuilt from here, so these checks
# can run beside the flow. Set LAYOUT_DB to check a later stage. Each
# database gets folders of its own, so that two stages can be checked at once.
LAYOUT_DB ?= $(BUILD_DIR)/place.odb
LAYOUT_STAGE = $(basename $(notdir $(LAYOUT_DB)))
LAYOUT_DIR = $(VERIFY_DIR)/layout/$(LAYOUT_STAGE)
define export_layout
	@test -f $(LAYOUT_DB) || { echo "$@: FAIL, $(LAYOUT_DB) is missing"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	@echo "$@: netlist and DEF of $(LAYOUT_DB)"
	@LAYOUT_DB=$(LAYOUT_DB) LAYOUT_NETLIST=$(LAYOUT_DIR)/netlist.v LAYOUT_DEF=$(LAYOUT_DIR)/layout.def \
	  $(PNR) $(SCRIPTS)/export_layout.tcl > $(LAYOUT_DIR)/export.log 2>&1 || { tail -20 $(LAYOUT_DIR)/export.log; exit 1; }
endef

# Scan shift through every chain
SCAN_DIR = $(VERIFY_DIR)/scan/$(LAYOUT_STAGE)
SCAN_TRACE = python3 $(SCRIPTS)/scan_chains.py --def $(LAYOUT_DIR)/layout.def --lef $(SC_LEF) \
  --chains $(SCAN_CHAINS) --include $(SCAN_DIR)/chains.svh --order $(SCAN_DIR)/order.txt
SCAN_SIM = $(SIM) $(CELL_MODELS) tests/scan/scan_shift_tb.sv +incdir+$(SCAN_DIR) --top scan_shift_tb
SCAN_CUT_CHAIN = 9

scan-sim:
	$(export_layout)
	@mkdir -p $(SCAN_DIR)
	$(SCAN_TRACE)
	@echo "scan-sim: simulating, log in $(SCAN_DIR)/scan_sim.log"
	@start=$$(date +%s); $(SCAN_SIM) $(LAYOUT_DIR)/netlist.v > $(SCAN_DIR)/scan_sim.log 2>&1; status=$$?; \
	  grep "^scan:\|SCAN\|rror" $(SCAN_DIR)/scan_sim.log; \
	  echo "scan-sim: simulation took $$(( $$(date +%s) - start )) s"; exit $$status

# Show that a chain that skips a flop is caught
scan-sim-fails:
	$(export_layout)
	@mkdir -p $(SCAN_DIR)
	@echo "scan-sim-fails: expecting the scan simulation to reject a netlist whose chain $(SCAN_CUT_CHAIN) skips a flop"
	$(SCAN_TRACE) --netlist $(LAYOUT_DIR)/netlist.v --cut-chain $(SCAN_CUT_CHAIN) --cut-netlist $(SCAN_DIR)/netlist_cut.v
	@if $(SCAN_SIM) $(SCAN_DIR)/netlist_cut.v > $(SCAN_DIR)/scan_sim_fails.log 2>&1; then \
	  cat $(SCAN_DIR)/scan_sim_fails.log; echo "scan-sim-fails: FAIL, the cut chain passed"; exit 1; fi
	@grep "FAIL" $(SCAN_DIR)/scan_sim_fails.log
	@grep -q "scan: FAIL chain $(SCAN_CUT_CHAIN), " $(SCAN_DIR)/scan_sim_fails.log || \
	  (echo "scan-sim-fails: FAIL, the simulation failed for another reason"; exit 1)
	@echo "scan-sim-fails: PASS, the cut chain was caught"

# Known control outputs after reset
RESET_X_DIR = $(VERIFY_DIR)/reset_x
RESET_X_SIM = $(SIM) $(CELL_MODELS) tests/reset_x/reset_x_tb.sv --top reset_x_tb \
  -GLANES=$(ENGINES) -GCHAINS=$(SCAN_CHAINS)
RESET_X_PATCH = tests/cases/reset_x_in_ready.patch

reset-x:
	@mkdir -p $(RESET_X_DIR)
	@echo "reset-x: RTL, log in $(RESET_X_DIR)/rtl.log"
	@$(RESET_X_SIM) $(RTL_FILES) > $(RESET_X_DIR)/rtl.log 2>&1; status=$$?; \
	  grep "^reset_x:\|RESET_X\|rror" $(RESET_X_DIR)/rtl.log; exit $$status
	@test -f $(NETLIST) || { echo "reset-x: FAIL, $(NETLIST) is missing"; exit 1; }
	@echo "reset-x: synthesized netlist, log in $(RESET_X_DIR)/netlist.log"
	@$(RESET_X_SIM) $(NETLIST) > $(RESET_X_DIR)/netlist.log 2>&1; status=$$?; \
	  grep "^reset_x:\|RESET_X\|rror" $(RESET_X_DIR)/netlist.log; exit $$status

# The layout netlist drives scan_out from the chains
reset-x-layout:
	$(export_layout)
	@mkdir -p $(RESET_X_DIR)
	@echo "reset-x-layout: layout netlist, log in $(RESET_X_DIR)/$(LAYOUT_STAGE).log"
	@$(RESET_X_SIM) $(LAYOUT_DIR)/netlist.v > $(RESET_X_DIR)/$(LAYOUT_STAGE).log 2>&1; status=$$?; \
	  grep "^reset_x:\|RESET_X\|rror" $(RESET_X_DIR)/$(LAYOUT_STAGE).log; exit $$status

# Show that an RTL copy without the in_ready reset is caught
reset-x-fails:
	@rm -rf $(RESET_X_DIR)/bad
	@mkdir -p $(RESET_X_DIR)/bad
	@cp -r rtl $(RESET_X_DIR)/bad/
	@patch -s -d $(RESET_X_DIR)/bad -p1 < $(RESET_X_PATCH)
	@echo "reset-x-fails: expecting the reset simulation to reject the RTL with $(RESET_X_PATCH)"
	@if $(RESET_X_SIM) $(addprefix $(RESET_X_DIR)/bad/,$(RTL_FILES)) > $(RESET_X_DIR)/bad.log 2>&1; then \
	  cat $(RESET_X_DIR)/bad.log; echo "reset-x-fails: FAIL, the RTL without the reset passed"; exit 1; fi
	@grep "unknown\|FAIL" $(RESET_X_DIR)/bad.log | head -3
	@grep -q "unknown: in_ready x" $(RESET_X_DIR)/bad.log || \
	  (echo "reset-x-fails: FAIL, the simulation failed for another reason"; exit 1)
	@echo "reset-x-fails: PASS, the unknown in_ready was caught"

# Equivalence of a netlist with the RTL
# The checker refuses inputs in its own folder and paths through a symbolic
# link, so it runs in the real folder with copies one folder below.
define equiv_run
	@echo "$@: reference from the RTL, log in $(EQUIV_DIR)/reference.log"
	@$(SYNTH) ref --top $(DESIGN) -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/reference.findings \
	  $(EQUIV_REFERENCE_OPTIONS) $(addprefix --lib ,$(LIB_SLOW) $(MACRO_LIBS_SLOW)) $(EQUIV_RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(foreach lib,$(LIB_SLOW) $(MACRO_LIBS_SLOW),'$(lib)',)|" \
	  -e "s|,]|]|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@printf "%s\n" $(EQUIV_JOB_LINES) >> $(EQUIV_DIR)/job.yaml
	@echo "$@: proving $(EQUIV_NETLIST), log in $(EQUIV_DIR)/eqcheck.log"
	@cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep "Verdict" eqcheck.out | sed 's/^.*\] //'; \
	  echo "$@: eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq $(EQUIV_EXIT); }
endef

EQUIV_EXIT = 0
EQUIV_RTL_FILES = $(RTL_FILES)
EQUIV_LAYOUT_RENAME =

# Synthesized netlist, with the synthesis stages as hints
equiv: EQUIV_DIR = $(VERIFY_DIR)/equiv
equiv: EQUIV_NETLIST = $(NETLIST)
equiv: EQUIV_JOB_LINES = "hints: ['in/stages']"
equiv:
	@test -f $(NETLIST) -a -d $(SYNTH_DIR)/stages || { echo "$@: FAIL, $(NETLIST) or its stages are missing"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@cp $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(equiv_run)

# Layout netlist in functional mode
# scan_out carries the chains, which the RTL lacks, so both sides drop it.
equiv-layout: EQUIV_DIR = $(VERIFY_DIR)/equiv_layout/$(LAYOUT_STAGE)
equiv-layout: EQUIV_NETLIST = $(LAYOUT_DB)
equiv-layout: EQUIV_REFERENCE_OPTIONS = --remove-port scan_out
equiv-layout: EQUIV_JOB_LINES = "constants: {scan_en: 0}"
equiv-layout:
	$(export_layout)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	python3 $(SCRIPTS)/drop_ports.py $(LAYOUT_DIR)/netlist.v $(EQUIV_DIR)/in/netlist.v scan_out
	$(EQUIV_LAYOUT_RENAME)
	$(equiv_run)

# Show that a netlist with one inverter made a buffer is refused
# Only exit 1 counts, because a run that finds no answer exits 2.
equiv-fails: EQUIV_DIR = $(VERIFY_DIR)/equiv_fails
equiv-fails: EQUIV_NETLIST = a copy of $(NETLIST) with one inverter made a buffer
equiv-fails: EQUIV_JOB_LINES = "hints: ['in/stages']"
equiv-fails: EQUIV_EXIT = 1
equiv-fails:
	@test -f $(NETLIST) -a -d $(SYNTH_DIR)/stages || { echo "$@: FAIL, $(NETLIST) or its stages are missing"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	python3 $(SCRIPTS)/invert_cell.py $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@echo "equiv-fails: expecting the equivalence check to refuse the netlist"
	$(equiv_run)
	@echo "equiv-fails: PASS, the swapped inverter was caught"

# Patched netlist of the first ECO against the patched RTL
equiv-eco1: EQUIV_DIR = $(VERIFY_DIR)/equiv_eco1
equiv-eco1: EQUIV_NETLIST = $(ECO_NETLIST)
equiv-eco1: EQUIV_RTL_FILES = $(ECO_RTL_FILES)
equiv-eco1: $(ECO_NETLIST) $(ECO_SRC)/design.json
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@cp $(ECO_NETLIST) $(EQUIV_DIR)/in/netlist.v
	$(equiv_run)

# Memory faults forced at the macro pins
# The runs export the netlist into a folder of their own, so they can run
# beside bist-sim on the same database. The testbench holds each fault's pin
# and expected BIST_STATUS, and a fault run passes only when the word names
# that macro alone, so a fault that the march misses fails the target.
BIST_FAULT_DIR = $(BUILD_DIR)/bist_faults/$(LAYOUT_STAGE)
# Releases 3.0 and 4.0 get a stuck data-out bit in one macro of each store
# pair. The list is expanded where it is used, since the paired-store
# configurations are named in a file that make reads after this one.
BIST_FAULTS = $(if $(filter $(PAIRED_STORE_CONFIGS),$(CONFIG)),buffer_data store_pair0_data store_pair1_data buffer_address,\
  buffer_data store_data buffer_address)

.PHONY: bist-faults
bist-faults: LAYOUT_DB = $(ROUTE_DB)
bist-faults: LAYOUT_DIR = $(BIST_FAULT_DIR)
bist-faults:
	$(export_layout)
	@failed=0; for fault in clean $(BIST_FAULTS); do \
	  if [ $$fault = clean ]; then plusarg=; verdict="march passed on"; \
	  else plusarg=+bist_fault=$$fault; verdict="march caught fault $$fault "; fi; \
	  log=$(BIST_FAULT_DIR)/$$fault.log; \
	  echo "bist-faults: $$fault run, log in $$log"; \
	  start=$$(date +%s); \
	  $(BIST_SIM) $$plusarg $(LAYOUT_DIR)/netlist.v > $$log 2>&1; status=$$?; \
	  grep "^bist: fault\|polls, \|as expected\|FAIL\|^BIST \|rror" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^BIST PASS: $$verdict" $$log; then \
	    echo "bist-faults: FAIL, $$fault run"; failed=$$((failed + 1)); fi; \
	  echo "bist-faults: $$fault run took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bist-faults: FAIL, $$failed of $(words clean $(BIST_FAULTS)) runs"; exit 1; fi
	@echo "bist-faults: PASS, the clean run passed and the march caught each fault on its own macro"

# Show that release 3.0's store checker catches a broken store
# The copy's staged write ignores the read on its pair, so a pair is read and
# written in one cycle. The case passes only if the store test, whose slow
# input makes writes meet reads on one pair, fails on the check's message for
# that.
STORE_CASE_DIR = build/katsura_siso_sp/cases/store_rule_broken
STORE_CASE_PATCH = tests/cases/store_rule_broken.patch
STORE_CASE_STORE = $(STORE_CASE_DIR)/sp/rtl/siso_metric_store.sv
STORE_CASE_FILES = $(shell python3 -c 'import json, sys; design = json.load(open("sp/design.json")); \
  print(" ".join([sys.argv[1] if name == "sp/rtl/siso_metric_store.sv" else name for name in design["files"]] \
  + design["bench"]["files"]))' $(STORE_CASE_STORE))
STORE_CASE_SIM = $(SIM) $(CELL_MODELS) $(STORE_CASE_FILES) --top katsura_siso_tb +test=store

.PHONY: store-check-fails
store-check-fails: sp-src
	@rm -rf $(STORE_CASE_DIR)
	@mkdir -p $(dir $(STORE_CASE_STORE))
	@cp sp/rtl/siso_metric_store.sv $(STORE_CASE_STORE)
	@patch -s -d $(STORE_CASE_DIR) -p1 < $(STORE_CASE_PATCH)
	@echo "store-check-fails: expecting the store checker to reject the store with $(STORE_CASE_PATCH), log in $(STORE_CASE_DIR)/bench.log"
	@$(STORE_CASE_SIM) > $(STORE_CASE_DIR)/bench.log 2>&1; status=$$?; \
	  grep -m 2 "store check: pair" $(STORE_CASE_DIR)/bench.log; \
	  grep "^BENCH " $(STORE_CASE_DIR)/bench.log; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(STORE_CASE_DIR)/bench.log; then \
	    echo "store-check-fails: FAIL, the bench passed on the broken store"; exit 1; fi
	@grep -q "store check: pair [01] read and written in one cycle" $(STORE_CASE_DIR)/bench.log || \
	  (echo "store-check-fails: FAIL, the bench failed for another reason"; exit 1)
	@echo "store-check-fails: PASS, the checker caught a pair read and written in one cycle"

# Count the metric store's requests and the writes that wait in its buffer
# The statistics are bound into the store in the simulator only, since the
# sign-off's bench may not reach inside the design.
STORE_STATS_TESTS = workload frames store
# Release 4.0's (make CONFIG=katsura_siso_hs store-stats) run on its own
# design file and bench.
STORE_STATS_CONFIG = $(if $(filter katsura_siso_hs,$(CONFIG)),katsura_siso_hs,katsura_siso_sp)
STORE_STATS_DESIGN = $(if $(filter katsura_siso_hs,$(CONFIG)),hs/design.json,sp/design.json)
STORE_STATS_DIR = build/$(STORE_STATS_CONFIG)/store_stats
STORE_STATS_FILES = $(shell python3 -c 'import json; design = json.load(open("$(STORE_STATS_DESIGN)")); \
  print(" ".join(design["files"] + design["bench"]["files"]))') tests/store/store_stats.sv

.PHONY: store-stats
store-stats: sp-src $(if $(filter katsura_siso_hs,$(CONFIG)),hs-src)
	@mkdir -p $(STORE_STATS_DIR)
	@for test in $(STORE_STATS_TESTS); do \
	  $(SIM) $(CELL_MODELS) $(STORE_STATS_FILES) --top katsura_siso_tb +test=$$test > $(STORE_STATS_DIR)/$$test.log 2>&1 || \
	    { tail -5 $(STORE_STATS_DIR)/$$test.log; echo "store-stats: FAIL, test=$$test"; exit 1; }; \
	  grep "^store stats:" $(STORE_STATS_DIR)/$$test.log | sed "s/^store stats: /store-stats: test=$$test /"; \
	done

# Show that release 4.0's march check catches a march that stops early
# The copy's march ends after its first element (!finishing stuck at 0 where
# the element ends), which reads as a healthy memory would. The case passes
# only if the BIST test fails on the check's message.
MARCH_CASE_DIR = build/katsura_siso_hs/cases/march_stops_early
MARCH_CASE_PATCH = tests/cases/march_stops_early.patch
MARCH_CASE_MARCH = $(MARCH_CASE_DIR)/sp/rtl/siso_bist_march.sv
MARCH_CASE_FILES = $(shell python3 -c 'import json, sys; design = json.load(open("hs/design.json")); \
  print(" ".join([sys.argv[1] if name == "sp/rtl/siso_bist_march.sv" else name for name in design["files"]] \
  + design["bench"]["files"]))' $(MARCH_CASE_MARCH))
MARCH_CASE_SIM = $(SIM) $(CELL_MODELS) $(MARCH_CASE_FILES) --top katsura_siso_tb +test=bist

.PHONY: march-check-fails
march-check-fails: hs-src
	@rm -rf $(MARCH_CASE_DIR)
	@mkdir -p $(dir $(MARCH_CASE_MARCH))
	@cp sp/rtl/siso_bist_march.sv $(MARCH_CASE_MARCH)
	@patch -s -d $(MARCH_CASE_DIR) -p1 < $(MARCH_CASE_PATCH)
	@echo "march-check-fails: expecting the march check to reject the march with $(MARCH_CASE_PATCH), log in $(MARCH_CASE_DIR)/bench.log"
	@$(MARCH_CASE_SIM) > $(MARCH_CASE_DIR)/bench.log 2>&1; status=$$?; \
	  grep -m 2 "march check:" $(MARCH_CASE_DIR)/bench.log; \
	  grep "^BENCH " $(MARCH_CASE_DIR)/bench.log; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(MARCH_CASE_DIR)/bench.log; then \
	    echo "march-check-fails: FAIL, the bench passed on the march that stops early"; exit 1; fi
	@grep -q "march check: the march ended after 512 writes and 0 reads" $(MARCH_CASE_DIR)/bench.log || \
	  (echo "march-check-fails: FAIL, the bench failed for another reason"; exit 1)
	@echo "march-check-fails: PASS, the check caught a march that stopped after its first element"

# Release 4.0's march check on release 3.0's bench
# The check is bound into release 3.0's engine in the simulator only
# (tests/bist/march_check_bind.sv), so its RTL and netlists stay as released.
# The BIST test must pass with release 3.0's march and fail on the check's
# message with the march that stops after its first element.
MARCH_SP_DIR = build/katsura_siso_sp/march_check
MARCH_SP_MARCH = $(MARCH_SP_DIR)/case/sp/rtl/siso_bist_march.sv
march_sp_files = $(shell python3 -c 'import json, sys; design = json.load(open("sp/design.json")); \
  print(" ".join([sys.argv[1] if name == "sp/rtl/siso_bist_march.sv" else name for name in design["files"]] \
  + design["bench"]["files"]))' $(1)) hs/rtl/siso_march_check.sv tests/bist/march_check_bind.sv

.PHONY: march-check-sp
march-check-sp: sp-src
	@rm -rf $(MARCH_SP_DIR)
	@mkdir -p $(dir $(MARCH_SP_MARCH))
	@cp sp/rtl/siso_bist_march.sv $(MARCH_SP_MARCH)
	@patch -s -d $(MARCH_SP_DIR)/case -p1 < $(MARCH_CASE_PATCH)
	@echo "march-check-sp: release 3.0's bench, test=bist, with the march check bound in, logs in $(MARCH_SP_DIR)"
	@$(SIM) $(CELL_MODELS) $(call march_sp_files,sp/rtl/siso_bist_march.sv) --top katsura_siso_tb +test=bist \
	  > $(MARCH_SP_DIR)/released.log 2>&1; status=$$?; grep "^BENCH " $(MARCH_SP_DIR)/released.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(MARCH_SP_DIR)/released.log || grep -q "march check:" $(MARCH_SP_DIR)/released.log; then \
	    grep -m 2 "march check:" $(MARCH_SP_DIR)/released.log; echo "march-check-sp: FAIL, release 3.0's march"; exit 1; fi
	@$(SIM) $(CELL_MODELS) $(call march_sp_files,$(MARCH_SP_MARCH)) --top katsura_siso_tb +test=bist \
	  > $(MARCH_SP_DIR)/stops_early.log 2>&1; status=$$?; grep -m 1 "march check:" $(MARCH_SP_DIR)/stops_early.log; \
	  grep "^BENCH " $(MARCH_SP_DIR)/stops_early.log; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(MARCH_SP_DIR)/stops_early.log; then \
	    echo "march-check-sp: FAIL, the bench passed on the march that stops early"; exit 1; fi
	@grep -q "march check: the march ended after 512 writes and 0 reads" $(MARCH_SP_DIR)/stops_early.log || \
	  (echo "march-check-sp: FAIL, the march that stops early failed for another reason"; exit 1)
	@echo "march-check-sp: PASS, release 3.0's march passes the check and the march that stops early fails it"
