# Detailed routing
source $::env(FLOW)/load.tcl
load_stage 5_1_grt

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set reports $::env(BUILD)/reports
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -verbose 1

check_antennas -report_file $reports/route_antenna.txt
write_db $::env(BUILD)/5_2_route.odb
