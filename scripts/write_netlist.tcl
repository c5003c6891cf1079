# Netlist of a layout database

# Read the database
set database $::env(LAYOUT_DB)
set netlist $::env(NETLIST_OUT)
puts "write_netlist: reading $database"
read_db $database

# Write the netlist
write_verilog $netlist
puts "write_netlist: wrote $netlist"
