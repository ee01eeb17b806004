# Katsura-SISO release 4.0 port constraints
# Release 3.0's, with the asynchronous resets bounded to one clk period of
# the speed grade (6.6 ns) as the specification's limits have it.

# Set clock margins
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive inputs and load outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports out_*]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Time the west stream
set stream_inputs [get_ports {in_data* in_tag* in_valid}]
set_input_delay {*}$core -max 2.9 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.9 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# Time the east lanes
set lane_outputs [get_ports {out_valid* out_llr* out_index* out_frame* out_status}]
set_output_delay {*}$core -max 3.9 $lane_outputs
set_output_delay {*}$core -min 0.0 $lane_outputs

# Time the scan ports
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Time the test access port
set tap [at_mean_arrival $tap_clock]
set tap_budget [expr {0.4 * $tap_period}]
set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -max $tap_budget $tap_inputs
set_input_delay {*}$tap -min 0.0 $tap_inputs
set_output_delay {*}$tap -max $tap_budget [get_ports jtag_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports jtag_tdo]

# Start the resets at their own clocks
# The zero arrival only makes their paths clocked. The bound below replaces every check that it would give.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock $tap_clock 0.0 [get_ports jtag_trst_n]

# Bound the asynchronous resets
# Both resets assert without a clock and are released through siso_reset_sync, or reach the flops directly in test mode.
# Bound them to one clk period from the port instead of a clock edge, and drop hold, which has no edge to refer to.
set_max_delay 6.6 -ignore_clock_latency -from [get_ports {rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n jtag_trst_n}]
