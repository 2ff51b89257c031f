# Extracted parasitics of the routed chip at one corner
source [file join [file dirname [info script]] kit.tcl]

# The platform's rules hold one RC model (index 0), so every corner gets the same wiring for
# now; only the cells' views differ between them.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(VIEWS_OUT)/dunstable_$corner.spef
