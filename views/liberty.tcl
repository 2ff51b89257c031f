# Interface timing model of the chip in the functional mode at one corner
source [file join [file dirname [info script]] kit.tcl]
read_spef $::env(VIEWS_OUT)/dunstable_$corner.spef
read_func_sdc 0

# Lane clocks
# Kept as generated clocks, the lane clock pins came out of the model timed against
# themselves. They are written as outputs of dco, the clock that launches them and their data.
delete_generated_clock [get_clocks {LANE_A_CK LANE_B_CK}]
set_output_delay 0.0 -clock DCO [get_ports {lane_a_ck lane_b_ck lane_a_d[*] lane_b_d[*]}]
set_propagated_clock [all_clocks]

write_timing_model -library_name dunstable_$corner -cell_name dunstable $::env(VIEWS_OUT)/dunstable_$corner.lib
