# Synthesis of katsura_siso

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Read libraries
# The standard cells come first because the first library sets the time unit.
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Bar cells
set_dont_use $::env(SYNTH_DONT_USE)

# Read the RTL
set sources {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list
read_rtl -top $top {*}$sources

# Keep registers
# Constant and equal registers stay so that the register check of sign-off
# can pair every register of the RTL with its flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks
# Instantiated gates in siso_clock_gate stay as written. Inferred ones use the
# same cell, whose test enable the scan step ties to scan_en.
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# Keep engines whole
# Each engine is placed in its own region, found by the instance path that
# every cell of a kept module carries.
foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy $module
}

# Read constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt

# Write netlist
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
