# Routing of katsura_siso

source $::env(FLOW_DIR)/setup.tcl
set reports $build/reports
file mkdir $reports

# Read the constraints against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Set layer capacities
# Metal2 carries the cell pins under rows near 70% full, so global routing
# leaves most of it to pin access, and Metal3 half. Clock nets above the
# leaves, the trunk among them, keep to Metal5 and TopMetal1.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TREE_LAYERS)

# Route globally
# The router stops here with an error if any overflow is left.
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corners "route: global route"
report_checks -path_delay max -corner slow -group_path_count 50 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} > $reports/route_global_setup_slow.rpt

# Repair timing on the global routes
global_route -start_incremental
repair_timing -setup {*}$::env(REPAIR_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "route: global route, repaired"

# Repair antennas
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/route_antennas_global.rpt

# Fill free sites with decap
# Decap and fill go in before detailed routing, so that the router sees the
# decap cells' Metal1. Placed after routing, IHP's decap cells break rule
# M1.b. Fill cells take only the gaps too narrow for decap.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Check the result
check_placement
check_antennas -report_file $reports/route_antennas.rpt

# Write the routed design
# Extraction drops the router's patches, so the database is written first.
write_db $build/route.odb
write_def $build/route.def

# Extract and time
source $::env(FLOW_DIR)/extract.tcl
extract_corners $build/route
report_corners "route: detailed route"
report_checks -path_delay max -corner slow -group_path_count 50 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} > $reports/route_setup_slow.rpt
report_checks -path_delay max -corner fast -group_path_count 20 > $reports/route_setup_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 > $reports/route_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -sort_by_slack -format full_clock_expanded > $reports/route_hold_fast.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner -clock clk
  report_sink_arrivals route clk $corner
}
report_design_area
