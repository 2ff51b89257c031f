# Setup and hold repair on the built trees, at the slow and the fast corner together
source $::env(FLOW)/corners.tcl
load_stage 4_1_cts

# Constraints again, now with the trees built
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# The lane ports are left to the pad-spread script and balanced by hand. With both corners
# loaded, a forwarded clock's latency mixes them (slow data against a fast strobe), and the
# repair would buffer a lane for a miss that neither corner has on its own.
set_false_path -to [get_ports {lane_a_d[*] lane_b_d[*]}]

# The chip ports end on the pads' own pins, so a port net has no room for a buffer. Left
# free, hold repair put one between the port and the pad, in the pad ring.
set_dont_touch [get_nets -of_objects [get_pins u_pad_*/pad]]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*} $::env(REPAIR_DONT_USE)]
estimate_parasitics -placement

proc summary {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
                  [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
                  [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
summary "tree built"

# Slew, capacitance and fanout on the nets that the trees lengthened
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_UM)
summary "design repaired"

# test_mode driver
# test_mode is a constant in both modes, so no repair times its net, and the pad alone drove
# the test clock muxes and the scan output gates across the die (1.93 ns of slew at its
# pin against the pad's 1.2 ns). A strong buffer at the core edge beside the pad drives
# them instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set test_pin [[$block findInst u_pad_test_mode] findITerm p2c]
set pin_box [$test_pin getBBox]
set test_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 10000) / 1000.0}]
set test_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 10000) / 1000.0}]
set test_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_test_mode/p2c]] -filter "direction == input"]
insert_buffer -buffer_cell $::env(TEST_MODE_BUFFER) -load_pins $test_loads -location [list $test_x $test_y] \
    -buffer_name test_mode_buffer -net_name test_mode_core

# Registers on trunk nets
# The builder leaves some registers on a net between tree buffers, up to 700 um from its
# driver, where they see the whole trunk wire (one clock pin at 180 ps of slew against 150
# at typical, third pass). Each one further than a buffer step from the driver gets a
# leaf buffer of its own beside it, which also puts it one level down like its neighbours.
# Lockup latches keep their launching register's timing and are left where they are.
set trunk_sinks 0
foreach net [$block getNets] {
    set driver ""
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            incr buffers
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || $buffers == 0 || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set driver_box [$driver getBBox]
    foreach sink $sinks {
        set box [$sink getBBox]
        set distance [expr {(abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])) / 1000.0}]
        if {$distance <= $::env(CTS_BUFFER_DISTANCE)} {
            continue
        }
        incr trunk_sinks
        set pin [get_pins -of_objects [get_cells [[$sink getInst] getName]] -filter "name == CLK"]
        insert_buffer -buffer_cell $::env(CTS_TRUNK_SINK_BUFFER) -load_pins $pin \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name clkbuf_trunk_$trunk_sinks -net_name clknet_trunk_$trunk_sinks
    }
}
puts "repair: $trunk_sinks registers on trunk nets given a leaf buffer"
# Leaf buffers away from their sinks
# The builder left an SCK buffer beside its parent, 400 um from its five registers, and their
# clock pins saw 165 ps of slew at typical against 150 (release 1.5 run). A buffer that drives
# only registers, and stands further than a buffer step from their centre, moves to the centre.
set moved_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] isSequential]} {
            lappend sinks $iterm
        } else {
            set sinks {}
            break
        }
    }
    if {$driver eq "" || [llength $sinks] == 0 || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set x 0
    set y 0
    foreach sink $sinks {
        set box [$sink getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set box [$driver getBBox]
    if {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0 > $::env(CTS_BUFFER_DISTANCE)} {
        [$driver getInst] setLocation $x $y
        incr moved_leaves
    }
}
puts "repair: $moved_leaves leaf buffers moved to their registers"
estimate_parasitics -placement
summary "trunk sinks buffered"

# Setup, then hold
# Hold repair also covers the SRAMs' input pins, whose Liberty hold reaches 1 ns at the
# slow corner; the margin keeps the routed wires from undoing it.
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
summary "setup repaired"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
summary "hold repaired"

detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
summary "placed"
set reports $::env(BUILD)/reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 3 > $reports/cts_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $reports/cts_hold_$corner.txt
}
set out [open $reports/cts_summary.txt w]
foreach corner {slow fast} {
    puts $out "${corner}_wns_ns [format %.3f [worst_slack -corner $corner -max]]"
    puts $out "${corner}_tns_ns [format %.3f [total_negative_slack -corner $corner -max]]"
    puts $out "${corner}_hold_ns [format %.3f [worst_slack -corner $corner -min]]"
}
close $out
report_design_area

global_connect
write_db $::env(BUILD)/4_2_cts_repair.odb
