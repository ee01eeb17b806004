# Clamp magnitude of the first ECO

# Time the clamp into the combines over four cycles
# The clamp register changes only when a configuration packet is applied, and
# a packet is applied only once every engine has drained, so no LLR is valid
# in any combine for hundreds of cycles afterwards. The testbench asserts that
# no LLR leaves the block within four cycles of a status word. The first
# repeaters' nets carry the clamp from the configuration unit towards the
# combines and nothing else.
set clamp_nets [get_nets eco1_net_clamp_repeat_1_*]
set_multicycle_path 4 -setup -through $clamp_nets
set_multicycle_path 3 -hold -through $clamp_nets
