# Verilog netlist of a database, for the gate-level simulations
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
