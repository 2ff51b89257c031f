# Repair and detailed placement, timed at the slow corner
source $::env(FLOW)/load.tcl
load_stage 3_2_scan_stitch
read_sdc $::env(ROOT)/constraints/func.sdc

# The lane ports are judged pin against pin, between DCO and its forwarded clocks, which
# only means something once the DCO tree is built. Before that the ideal clocks would
# ask the repair for 5 ns that the pads take on both pins alike, so this stage leaves them out.
set_false_path -to [get_ports {lane_a_d[*] lane_b_d[*]}]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
# No pad is swapped for a stronger one: the RTL chooses each pad type.
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*} $::env(REPAIR_DONT_USE)]

# Legal start
detailed_placement
estimate_parasitics -placement

# Electrical repair, then setup
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(BUILD)/reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.txt
set summary [open $reports/place_summary.txt w]
puts $summary "wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $summary
report_design_area
report_worst_slack -max
report_tns

# Supplies of the cells that repair added
global_connect
write_db $::env(BUILD)/3_3_place.odb
