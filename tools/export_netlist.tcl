# Netlist of a placed database

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT)
puts "netlist: $::env(NETLIST_OUTPUT) written"
