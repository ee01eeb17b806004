# Setup miss on clk

# Raise the setup uncertainty of clk from 0.23 to 0.6 ns
set_clock_uncertainty -setup 0.6 [get_clocks clk]
puts "route_setup_miss: setup uncertainty of clk 0.6 ns"
