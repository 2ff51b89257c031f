# Global routing with antenna protection, then fill cells
source $::env(FLOW)/corners.tcl
load_stage 4_4_spares
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
# Lane ports: judged by the pad-spread script, as in the repair after the tree
set_false_path -to [get_ports {lane_a_d[*] lane_b_d[*]}]
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*} $::env(REPAIR_DONT_USE)]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Tracks on the cells' grid
# The platform's tracks miss the 0.48 um sites and the 0.42 um Metal1 pitch, which
# costs the router pin access and time.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid ne "NULL"} {
        odb::dbTrackGrid_destroy $grid
    }
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}

# Antenna diodes at the SRAMs
# The SRAMs' abstracts carry no antenna figures, so nets across a macro edge can break
# the rule in the GDS while check_antennas passes. Every net into a macro input gets a
# diode beside the pin, and every gate that a macro output drives gets one beside it.
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
proc add_diode {block diode net iterm} {
    upvar diodes diodes
    incr diodes
    set inst [odb::dbInst_create $block $diode "sram_diode_$diodes"]
    set box [$iterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            add_diode $block $diode $net $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_diode $block $diode $net $load
                }
            }
        }
    }
}
puts "global route: $diodes diodes at the SRAM pins"
global_connect
detailed_placement
check_placement -verbose

# Global routing
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach entry $::env(GRT_ADJUSTMENTS) {
    lassign [split $entry :] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(BUILD)/reports
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair on the global routes
# Routed wires are longer than the placement's estimate, so setup and hold are repaired
# again here, at both corners.
proc summary {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
                  [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
                  [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
set_dont_touch [get_nets -of_objects [get_pins u_pad_*/pad]]
estimate_parasitics -global_routing
summary "global route"
# Long nets were split after the tree. With a wire-length limit here, on global-route
# parasitics, repair_design had not finished after 20 minutes.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
summary "design repaired"
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)

# Hold repair on global-route parasitics reroutes after every buffer and had not ended
# after ten minutes for 142 endpoints, so hold is repaired on the placement estimate with
# a margin of its own for the longer routed wires.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 10
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_UM)
detailed_placement
check_placement -verbose

# The incremental route after the repair ran for over ten minutes without a line of
# output, so the design is routed again from the start (about a minute and a half).
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
summary "hold repaired"

# Setup once more on the new routes
# Hold buffers and legalisation move cells after the setup repair above. In the second
# pass that left a long net on a small gate that nothing repaired again (-1.955 ns at slow).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion_setup.rpt -verbose
estimate_parasitics -global_routing
summary "repaired"

# Antenna repair on the global routes
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# Fill cells, before detailed routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing on the global routes
estimate_parasitics -global_routing
set out [open $reports/grt_summary.txt w]
foreach corner {slow fast} {
    foreach {key side} {wns_ns -max hold_ns -min} {
        puts $out "${corner}_$key [format %.3f [worst_slack -corner $corner $side]]"
    }
    puts $out "${corner}_tns_ns [format %.3f [total_negative_slack -corner $corner -max]]"
}
close $out
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 3 > $reports/grt_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $reports/grt_hold_$corner.txt
}
report_design_area

write_db $::env(BUILD)/5_1_grt.odb
