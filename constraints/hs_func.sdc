# Release 4.0 functional mode (150 MHz)

# Define the clocks
set clk_period 6.667
set tck_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports jtag_tck]

# Hold test_mode and scan_en low, so that the clock mux in siso_tap passes jtag_tck and every clock gate follows its enable.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Constrain the ports
set tap_clock tck
set tap_period $tck_period
source [file join [file dirname [info script]] hs_ports.tcl]

# Bound the handshake from clk to tck
# The acknowledge and done request cross through siso_sync, and the result is held until its acknowledge returns.
# Bound the crossing to one clk period so that the result settles before the request is seen, and drop hold between the unrelated clocks.
set_max_delay 6.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Bound the handshake from tck to clk
# The request and done acknowledge cross through siso_sync. Bound them to one clk period and drop hold between the unrelated clocks.
set_max_delay 6.6 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
