# Hand-off constraints of one mode

set mode $::env(MODE)
define_corners slow
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(LAYOUT_DB)

# Resolve the constraints against the built tree and its extracted wires
# The written file holds the port budgets as reference pins, so it needs
# neither the sign-off helper nor the port script. The slow corner's wires
# are read first, as sign-off reads its wires before its constraints, so the
# reference register is chosen on extracted clock arrivals at the corner
# where the port budgets bind setup. Sign-off chooses its own register in
# each corner's run, near the same mean arrival.
read_spef -corner slow $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(HANDOFF_DIR)/sdc
write_sdc -digits 4 $::env(HANDOFF_DIR)/sdc/$::env(DESIGN)_$mode.sdc
puts "handoff: $::env(HANDOFF_DIR)/sdc/$::env(DESIGN)_$mode.sdc"
