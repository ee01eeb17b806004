# Netlist and DEF of a layout database

read_db $::env(LAYOUT_DB)

# Write the netlist
write_verilog $::env(LAYOUT_NETLIST)

# Write the DEF
write_def $::env(LAYOUT_DEF)
puts "export_layout: [llength [[ord::get_db_block] getInsts]] instances of $::env(LAYOUT_DB)"
