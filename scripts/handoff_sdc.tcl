# Hand-off constraints of one mode

set mode $::env(MODE)
define_corners slow
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(LAYOUT_DB)

# Resolve the constraints against the built tree
# The written file holds the port budgets as reference pins, so it needs
# neither the sign-off helper nor the port script.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(HANDOFF_DIR)/sdc
write_sdc -digits 4 $::env(HANDOFF_DIR)/sdc/$::env(DESIGN)_$mode.sdc
puts "handoff: $::env(HANDOFF_DIR)/sdc/$::env(DESIGN)_$mode.sdc"
