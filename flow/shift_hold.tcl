# Hold in scan shift, at the slow and the fast corner together
source $::env(FLOW)/corners.tcl
load_stage 4_2_cts_repair

# In shift every domain runs on core_clk through its test clock mux, so a crossing that
# the functional constraints leave to its synchroniser becomes a hold path between two
# trees. The functional repair never sees those paths, and the shift constraints are the
# only ones loaded here. The functional setup is repaired again at global route.
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]

set_dont_touch [get_nets -of_objects [get_pins u_pad_*/pad]]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*} $::env(REPAIR_DONT_USE)]
estimate_parasitics -placement

proc summary {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: shift setup wns %.3f, hold wns %.3f tns %.3f" $label $corner \
                  [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
                  [total_negative_slack -corner $corner -min]]
    }
}
summary "tree built"
set reports $::env(BUILD)/reports
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 > $reports/shift_hold_${corner}_before.txt
}

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent 2
detailed_placement
check_placement -verbose

estimate_parasitics -placement
summary "hold repaired"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $reports/shift_hold_$corner.txt
}
report_design_area

global_connect
write_db $::env(BUILD)/4_3_shift_hold.odb
