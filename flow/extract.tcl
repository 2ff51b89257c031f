# Parasitics of the routed database, for the ECO
# In a session of its own: the extractor puts the wires that it reads in order from their
# drivers, and the detailed router of the same session then refused some of them at SRAM
# and pad pins (DRT-1010, non-orthogonal wires).
source $::env(FLOW)/load.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
