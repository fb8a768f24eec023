# Verilog netlist of a database, for the scan and four-state simulations
read_db $::env(ODB)
write_verilog $::env(NETLIST)
