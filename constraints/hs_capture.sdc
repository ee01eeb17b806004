# Release 4.0 scan capture mode

# Define the clocks
set clk_period 40.0
set tck_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports jtag_tck]

# Hold test_mode high and scan_en low, so that the clock mux in siso_tap gives the test access port clk and every flop captures on one tree.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Constrain the ports
# The test access port runs on clk in this mode, and its ports are timed against clk.
set tap_clock clk
set tap_period $clk_period
source [file join [file dirname [info script]] hs_ports.tcl]
