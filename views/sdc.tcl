# Constraints of one mode, resolved by the timer
source [file join [file dirname [info script]] kit.tcl]
set mode $::env(MODE)
if {$mode eq "func"} {
    read_func_sdc
} else {
    read_sdc $::env(ROOT)/constraints/$mode.sdc
}

# The views are of the routed chip, so its clocks are propagated.
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUT)/dunstable_$mode.sdc
