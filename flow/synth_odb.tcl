# Netlist into a database
source $::env(FLOW)/load.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design dunstable
write_db $::env(BUILD)/1_synth.odb
