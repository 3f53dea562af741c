# Netlist of a layout database

# Read the database
set database $::env(NETLIST_DATABASE)
set netlist $::env(NETLIST_FILE)
puts "write_netlist: reading $database"
read_db $database

# Write the logical netlist
write_verilog $netlist
puts "write_netlist: wrote $netlist"
