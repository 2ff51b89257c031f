# Antenna rounds after the timing ECO, then the ECO's database and its extraction
# ECO_STAGE names the stage (5_3_eco unless set, 5_4_lane_trim for the lane trim): its
# routed database NAME_routed is read and NAME.odb written, with its extraction at each
# corner beside it; ECO_TAG starts the reports' names (eco unless set).
source $::env(FLOW)/corners.tcl
set stage 5_3_eco
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne ""} {
    set stage $::env(ECO_STAGE)
}
set tag eco
if {[info exists ::env(ECO_TAG)] && $::env(ECO_TAG) ne ""} {
    set tag $::env(ECO_TAG)
}
load_stage ${stage}_routed
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {lane_a_d[*] lane_b_d[*]}]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set reports $::env(BUILD)/reports

proc summary {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
                  [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
                  [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

# Antenna repair on the new routes, as after detailed routing
set round 0
while {[check_antennas -report_file $reports/${tag}_antenna_$round.txt] && $round < $::env(ANTENNA_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 5
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/${tag}_route_drc_$round.rpt -verbose 1
}
puts "$tag: $round rounds of antenna repair"
check_antennas -report_file $reports/${tag}_antenna.txt

write_db $::env(BUILD)/$stage.odb

# Timing after the ECO, on wiring extracted once the database is written; the typical
# corner's copy is for the lane trim, which measures every corner
extract_corners $::env(BUILD)/$stage {slow typ fast}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/${stage}_$corner.spef
}
summary "after $tag"
report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_electrical.txt
set out [open $reports/${tag}_summary.txt w]
foreach corner {slow fast} {
    puts $out "${corner}_wns_ns [format %.3f [worst_slack -corner $corner -max]]"
    puts $out "${corner}_tns_ns [format %.3f [total_negative_slack -corner $corner -max]]"
    puts $out "${corner}_hold_ns [format %.3f [worst_slack -corner $corner -min]]"
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 3 > $reports/${tag}_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $reports/${tag}_hold_$corner.txt
}
close $out
