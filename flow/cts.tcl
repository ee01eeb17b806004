# Clock tree of katsura_siso

source $::env(FLOW_DIR)/setup.tcl
set reports $build/reports
file mkdir $reports
read_constraints

# Drop the engine fences
# The fences only served global placement. The tree builder and the
# legalizer keep every cell outside a group out of them, which put the whole
# tree in the narrow columns at the west and east ends of the core.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Repair the nets under case analysis
# Repair leaves scan_en and test_mode as they are while constraints hold
# them, but both switch in scan test. Without the fences the scan_en tree
# also comes out shallower.
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_HELD_ARGS)

# Buffer the ports
# Every switching port gets a cell of its own. Without one, the scan_in pins
# drove the first flop of their chain straight over a long wire, and that
# hold check missed at the fast corner once extracted.
buffer_ports

# Place the clock root at the die centre
# The two logic bands meet at the centre, so the root sits in the rows there
# and the trunk from the southwest pin ends on it.
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set root [insert_buffer -net clk -buffer_cell $::env(CTS_ROOT_CELL) -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_tree]
set_dont_touch [$root getName]
puts [format "cts: clock root %s at %.1f %.1f um" [$root getName] $root_x $root_y]

# Build the trees
# The kit's fanout limit of 8 binds the clock cells too. The skew bound caps
# the skew that the builder spends on slack, such as clocking the metric
# store macros early for their read paths.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -root_buf $::env(CTS_ROOT_CELL) \
  {*}$::env(CTS_TOOL_ARGS)

# Route the trunk on upper layers
# Nets between the clk pin and the root get double width and spacing up to
# Metal5. TopMetal1 keeps its own 1.64 um rule, because with double spacing
# the global router found no room between the grid straps and took the
# trunk down to Metal4.
create_ndr -name clock_trunk -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
set trunk {}
set net [[$block findBTerm clk] getNet]
while {1} {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [$inst getName] eq [$root getName]} {
    break
  }
  set net [[$inst getFirstOutput] getNet]
}
puts "cts: trunk nets $trunk"

# Time against the built tree
# The constraints are read again with the flag set, so that the port budgets
# count from the registers' mean arrival on this tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_timing -setup {*}$::env(REPAIR_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Place in detail
detailed_placement
check_placement

# Report timing
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_sink_arrivals cts clk $corner
  report_sink_arrivals cts tck $corner
}
report_corners cts
report_checks -path_delay max -corner slow -group_path_count 50 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} > $reports/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/cts_hold_fast.rpt
report_wns > $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_worst_slack -max >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
puts [exec cat $reports/cts_summary.rpt]

# Write the tree
write_db $build/cts.odb
write_def $build/cts.def
