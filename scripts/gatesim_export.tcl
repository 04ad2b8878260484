# Netlist of a flow database

# Write the database as it stands, with its buffers, hold cells and scan cells
read_db $::env(GATESIM_ODB)
write_verilog $::env(GATESIM_NETLIST)
puts "gatesim_export: wrote $::env(GATESIM_NETLIST) from $::env(GATESIM_ODB)"
