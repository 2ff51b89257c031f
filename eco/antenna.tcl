# ECO 1 antenna rounds on the new routes, then the stage's database and its extraction
# As flow/eco_antenna.tcl, in a session of its own, with the bond wires left as released:
# ANTENNA_STAGE names the stage, whose NAME_routed database is read and NAME written.
source $::env(FLOW)/corners.tcl
set stage $::env(ANTENNA_STAGE)
load_stage ${stage}_routed
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
source $::env(ECO)/crossings.sdc
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {lane_a_d[*] lane_b_d[*]}]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set reports $::env(BUILD)/reports
set block [ord::get_db_block]

# Bond wires
# A net between a port and its pad's bond pin has no wire in the release. The detailed
# router of an antenna round wired two of them (dco and lane_a_ck), and the extractor then
# stopped on them (ODB-0420, a tile pin inside the pad's pin), so any such wire is taken out.
proc clear_bond_wires {block} {
    set cleared {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] == 1 && [[[lindex $pins 0] getMTerm] getName] eq "pad"} {
            odb::dbWire_destroy [$net getWire]
            lappend cleared [$net getName]
        }
    }
    puts "antenna: bond wires taken out on [llength $cleared] nets [join $cleared { }]"
}

set round 0
while {[check_antennas -report_file $reports/${stage}_antenna_$round.txt] && $round < $::env(ANTENNA_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 5
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/${stage}_drc_$round.rpt -verbose 1
}
puts "$stage: $round rounds of antenna repair"
check_antennas -report_file $reports/${stage}_antenna.txt
clear_bond_wires $block
write_db $::env(BUILD)/$stage.odb

extract_corners $::env(BUILD)/$stage {slow typ fast}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/${stage}_$corner.spef
}
set out [open $reports/${stage}_summary.txt w]
foreach corner {slow fast} {
    foreach {key value} [list wns_ns [worst_slack -corner $corner -max] tns_ns [total_negative_slack -corner $corner -max] \
                             hold_ns [worst_slack -corner $corner -min]] {
        puts $out "${corner}_$key [format %.3f $value]"
        puts "$stage $corner $key [format %.3f $value]"
    }
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 3 > $reports/${stage}_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $reports/${stage}_hold_$corner.txt
}
close $out
