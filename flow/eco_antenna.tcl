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
# The timing ECO holds the pad nets dont_touch, which the database keeps, and repair_antennas
# stops on a diode for such a net (ODB-0373 on spi_sck_in, release 1.5). A violating net is let
# go for the repair and held again after it.
proc violating_nets {report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            lappend nets $name
        }
    }
    close $file
    return $nets
}
proc repair_round {report} {
    set block [ord::get_db_block]
    set held {}
    foreach name [violating_nets $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "antenna: net $name of $report not found"
        }
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    repair_antennas $::env(ANTENNA_CELL) -iterations 5
    foreach net $held {
        $net setDoNotTouch 1
    }
}
set round 0
while {[check_antennas -report_file $reports/${tag}_antenna_$round.txt] && $round < $::env(ANTENNA_ROUNDS)} {
    remove_fillers
    repair_round $reports/${tag}_antenna_$round.txt
    incr round
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/${tag}_route_drc_$round.rpt -verbose 1
}
puts "$tag: $round rounds of antenna repair"

# Gates that the diodes do not reach
# A hold cell at a memory pin took a 281 um Metal2 run straight into its input (ratio 529
# against 200), and the router joined every diode beside it on Metal3, so three rounds and
# fifteen diodes left it (release 1.5 first pass). A buffer with a larger input gate in front
# of such a pin takes the run instead: an sg13g2_buf_8 has 6.6 times the delay cell's gate area.
proc violating_pins {report} {
    set pins {}
    set pin ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [string match *VIOLATED* $line] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $file
    return $pins
}
if {[check_antennas -report_file $reports/${tag}_antenna_gates.txt]} {
    set block [ord::get_db_block]
    set gates {}
    foreach name [violating_pins $reports/${tag}_antenna_gates.txt] {
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend gates [$inst findITerm $pin_name]
    }
    puts "$tag: [llength $gates] gate pins left with antenna violations get a buffer in front"
    if {[llength $gates] > 0} {
        remove_fillers
        global_route -start_incremental
        set touched {}
        set count 0
        foreach iterm $gates {
            set box [$iterm getBBox]
            dict set touched [[$iterm getNet] getName] 1
            incr count
            insert_buffer -buffer_cell $::env(ANTENNA_GATE_BUFFER) \
                -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
                -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
                -buffer_name ${tag}_antenna_gate_$count -net_name ${tag}_antenna_gate_net_$count
            # insert_buffer numbers the net it makes, so it is found from the gate's pin
            dict set touched [[$iterm getNet] getName] 1
        }
        # Cells that legalisation moves lose their wires too
        array set locations {}
        foreach inst [$block getInsts] {
            set locations([$inst getName]) [$inst getLocation]
        }
        detailed_placement
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[info exists locations($name)] && $locations($name) eq [$inst getLocation]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "$tag: net $name not found for rerouting"
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental -allow_congestion
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement -verbose
        detailed_route -output_drc $reports/${tag}_route_drc_gates.rpt -verbose 1
        set round 0
        while {[check_antennas -report_file $reports/${tag}_antenna_gates_$round.txt] && $round < $::env(ANTENNA_ROUNDS)} {
            remove_fillers
            repair_round $reports/${tag}_antenna_gates_$round.txt
            incr round
            filler_placement $::env(FILL_CELLS)
            global_connect
            check_placement -verbose
            detailed_route -output_drc $reports/${tag}_route_drc_gates_$round.rpt -verbose 1
        }
    }
}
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
