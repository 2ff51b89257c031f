# Extracted parasitics of the routed chip at one corner
# The platform's rules hold one RC model (index 0). As the sign-off extracts, the cut
# layers take the kit's resistances and the capacitance is scaled for the corner: 1.12 at
# slow, 0.88 at fast, 1 at typical (flow/rc.tcl).
source [file join [file dirname [info script]] kit.tcl]
source $::env(ROOT)/flow/rc.tcl
rc_setup
set base $::env(VIEWS_OUT)/dunstable_${corner}_nominal
extract_corners $base $corner
file rename -force ${base}_$corner.spef $::env(VIEWS_OUT)/dunstable_$corner.spef
file delete $base.spef
