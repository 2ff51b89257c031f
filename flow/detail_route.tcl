# Detailed routing
source $::env(FLOW)/load.tcl
load_stage 5_1_grt

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set reports $::env(BUILD)/reports
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -verbose 1

# Antenna repair on the detailed routes
# Routed wires come out longer than their guides, so the global-route repair leaves a few
# nets over the ratio. The fill cells make room for the diodes and go back in afterwards.
set round 0
while {[check_antennas -report_file $reports/route_antenna_$round.txt] && $round < $::env(ANTENNA_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 5
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route \
        -output_drc $reports/route_drc_$round.rpt \
        -verbose 1
}
puts "detailed route: $round rounds of antenna repair"
check_antennas -report_file $reports/route_antenna.txt
write_db $::env(BUILD)/5_2_route.odb
