# Tool commands

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Router options beyond OpenROAD's
# The tree builder spends skew on slack unless -max_skew bounds it, and
# repair_design leaves nets under case analysis alone without -case_ports.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)
export REPAIR_HELD_ARGS = -case_ports

# Setup repair after placement resizes every cell for slack and area alike,
# which upsized 24,000 cells at the clock tree. -few_cells keeps it to the
# cells of failing paths.
export REPAIR_SETUP_ARGS = -few_cells

# Synthesis
$(BUILD_DIR)/synth/$(DESIGN).v: $(BUILD_DIR)/synth.sum
	@echo "synthesis: $(DESIGN), log in $(LOG_DIR)/synth.log"
	@mkdir -p $(LOG_DIR)
	$(SYNTH) tools/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || (tail -20 $(LOG_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(LOG_DIR)/synth.log

# Layout stages
# A stage runs flow/STAGE.tcl unless STAGE_script names another script.
$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.sum
	@echo "layout: $*, log in $(LOG_DIR)/$*.log"
	@mkdir -p $(LOG_DIR)
	INPUT_DB=$($*_input) $(PNR) $(or $($*_script),flow/$*.tcl) > $(LOG_DIR)/$*.log 2>&1 || (tail -20 $(LOG_DIR)/$*.log; exit 1)

# Tool presence
TOOL_COMMANDS = $(SYNTH) laypnr poppy eqcheck openroad signoff verilator python3

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is missing"; exit 1; }; \
	  echo "tools-check: $$tool found"; \
	done
