# Parasitics of an ECO database at slow, typical and fast, as the sign-off extracts them (rc.tcl)
source $::env(FLOW)/load.tcl
read_db $::env(EXTRACT_DB)
rc_setup
extract_corners [file rootname $::env(EXTRACT_SPEF)] {slow typ fast}
