# Late lane output

# Load the net into the port buffer of out_valid[0] with 0.2 pF
set port_net [get_nets -of_objects [get_ports {out_valid[0]}]]
set buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == output"]]
set inner [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
set_load 0.2 $inner
puts "port_timing_late_lane: 0.2 pF on [get_full_name $inner] before [get_full_name $buffer]"
