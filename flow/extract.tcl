# Parasitics of the routed database, for the ECO
# In a session of its own: the extractor puts the wires that it reads in order from their
# drivers, and the detailed router of the same session then refused some of them at SRAM
# and pad pins (DRT-1010, non-orthogonal wires).
# The kit's cut resistances and the sign-off's corner scaling (rc.tcl): EXTRACT_SPEF names
# the nominal file, and a copy for each corner is written beside it as NAME_slow.spef and
# NAME_fast.spef.
source $::env(FLOW)/load.tcl
read_db $::env(EXTRACT_DB)
rc_setup
extract_corners [file rootname $::env(EXTRACT_SPEF)] {slow fast}
