# Timing ECO of katsura_siso

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/extract.tcl
set reports $build/reports
file mkdir $reports

# Time the routed design on extracted wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_corners $build/eco_routed
report_corners "eco: routed"

# Repair on the extracted wires
# Nets held by case analysis, scan_en among them, switch in scan test, so
# their slew is repaired too. Slew and capacitance keep a margin, because
# rerouting lengthens some nets again. Fill cells come out first, so that new and
# resized cells find room, and go back in before the router runs again.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TREE_LAYERS)
set before [llength [$block getInsts]]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN) {*}$::env(REPAIR_HELD_ARGS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(REPAIR_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added, fill cells not counted"

# Route the changed nets
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_placement
check_antennas -report_file $reports/eco_antennas.rpt

# Write the database
write_db $build/eco.odb
write_def $build/eco.def

# Extract and report
extract_corners $build/eco
report_corners "eco: final"
report_checks -path_delay max -corner slow -group_path_count 50 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} > $reports/eco_setup_slow.rpt
report_checks -path_delay max -corner fast -group_path_count 20 > $reports/eco_setup_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 > $reports/eco_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -sort_by_slack -format full_clock_expanded > $reports/eco_hold_fast.rpt
foreach corner {slow fast} {
  report_sink_arrivals eco clk $corner
}
report_design_area
