# Heavy clock leaf, release 3.0

# Load the clock leaf of engine 1's first metric store macro with 4 pF
set pin [get_pins {engines[1].u_engine.u_store.pairs[0].halves[0].u_macro/A_CLK}]
set leaf [get_nets -of_objects $pin]
set_load 4.0 $leaf
puts "clock_heavy_leaf: 4 pF on [get_full_name $leaf]"
