# Timing ECO on the routed database
# The last setup, hold and slew misses are repaired on extracted wiring, and only the nets
# whose pins were added or moved are routed again. ECO_FROM names the stage read, with its
# extraction at each corner beside it, and ECO_STAGE the one written (eco_antenna.tcl).
# The ECO runs three times: the nets that a pass adds are timed on an estimate until they are
# routed, and on one trial a memory input that the first pass sped up missed hold by 0.131 ns
# once extracted, where the pass had read +0.032 (fifth pass). Each pass starts from the one
# before's extraction. On release 1.5's first run the second pass left a wave memory's data
# input 12 ps short of hold at fast, so a third pass mends hold alone on the extracted wiring.
# A fourth pass (ECO_MODE shift) mends hold in scan shift, with the shift constraints alone
# loaded: the functional passes never see the paths between trees that shift makes.
source $::env(FLOW)/corners.tcl
load_stage $::env(ECO_FROM)
set tag $::env(ECO_TAG)
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
read_sdc $::env(ROOT)/constraints/[expr {$mode eq "shift" ? "shift.sdc" : "func.sdc"}]
set_propagated_clock [all_clocks]
# Lane ports: judged by the pad-spread script, as in the repair after the tree
set_false_path -to [get_ports {lane_a_d[*] lane_b_d[*]}]
# Every net on a pad stays as routed. A change on a pad's core-side net during the
# incremental global route stopped it (GRT-0703 at the pad pin).
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                $net setDoNotTouch 1
            }
        }
    }
}
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*} $::env(REPAIR_DONT_USE)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]
set reports $::env(BUILD)/reports

# Extracted wiring from flow/extract.tcl, each corner's own copy (rc.tcl)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/$::env(ECO_FROM)_$corner.spef
}

proc summary {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
                  [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
                  [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
summary "routed"
report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_electrical_before.txt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 3 > $reports/${tag}_setup_${corner}_before.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $reports/${tag}_hold_${corner}_before.txt
}

# Where every cell stands and what it connects before the repair
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $pins]
}
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [cell_state $inst]
}

remove_fillers
global_route -start_incremental

# Hold cells on failing setup paths
# Hold is repaired at global route on the placement estimate with a margin, so some delay
# cells sit on paths that miss setup on the extracted wiring (two on the chip-select clear,
# for the falling-edge MISO register). One becomes a plain buffer where the hold slack
# through it, at both corners, exceeds the delay it gives at the slow corner and the ECO's
# hold margin. The cell is swapped rather than removed, since removing a buffer during the
# incremental global route stopped it (GRT-0703).
set hold_cells {}
set setup_paths {}
if {$mode ne "shift"} {
    set setup_paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -corner slow]
}
foreach path $setup_paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match hold* [get_name $cell]] && [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
            dict set hold_cells [get_name $cell] 1
        }
    }
}
# One at a time, so that each judgement sees the slack that the last removal left.
set removed_hold 0
proc on_pad_net {cell_name} {
    foreach iterm [[[ord::get_db_block] findInst $cell_name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            return 1
        }
    }
    return 0
}
foreach name [lsort [dict keys $hold_cells]] {
    if {[on_pad_net $name]} {
        continue
    }
    set output [get_pins $name/X]
    set input [get_pins $name/A]
    set delay [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise],
                         [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
    set slack [get_property $output slack_min]
    if {$slack > $delay + $::env(ECO_HOLD_MARGIN)} {
        replace_cell $name $::env(ECO_HOLD_SWAP)
        incr removed_hold
        puts [format "eco: %s to %s, %.3f ns of delay against %.3f ns of hold slack" $name $::env(ECO_HOLD_SWAP) $delay $slack]
    }
}
puts "eco: $removed_hold of [dict size $hold_cells] hold cells on failing setup paths swapped"

# Repairs
# A buffer for a memory pin stands just outside the macro's halo, off the pin row. Placed at
# the pins themselves, a hundred of them crowded the channels under the memories, and the
# incremental global route and the next antenna round stopped on congestion (GRT-0232,
# DRT-0352, two trials).
proc buffer_location {iterm} {
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        set step [expr {($::env(MACRO_HALO) + 10) * 1000}]
        if {$y - [$macro yMin] < [$macro yMax] - $y} {
            set y [expr {[$macro yMin] - $step}]
        } else {
            set y [expr {[$macro yMax] + $step}]
        }
    }
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
# Memory inputs have a slew limit of their own, 0.595 ns at slow. An address pin at the end
# of a long net saw 0.80 ns at sign-off; it gets a buffer of its own near it.
# Every functional pass runs it: a wave memory's A_WEN reached 0.69 ns once the second pass's
# neighbours were routed, after that pass had read it under the bound (release 1.5).
proc buffer_memory_inputs {} {
    global driven
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] != 1 || [get_property $pin slew_max] <= $::env(ECO_MEMORY_SLEW_NS)} {
                continue
            }
            incr driven
            insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -load_pins $pin -location [buffer_location $iterm] \
                -buffer_name eco_drive_$driven -net_name eco_drive_net_$driven
        }
    }
}

# A hold pass (ECO_MODE hold) mends hold and sizes for setup. Its buffers stand at the endpoints, while the
# fanout buffers of repair_design, timed on wire loads until they are routed, took a later
# pass's setup from +0.058 to -0.288 ns at slow on release 1.5's first run.
if {$mode eq "full"} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_UM)

    # Drivers of long routed nets
    # repair_design gave up on some nets (RSZ-0075): an sg13g2_nand4_1 on the monitor FIFO read
    # kept a routed wire with 4.5 ns of slew at slow, and the monitor memory's read data drove
    # up to 78 fF against its 64 fF limit (fourth pass, sign-off's extraction). Each such driver
    # gets a strong buffer beside it, which takes the whole wire. The slew bound sits well under
    # the Liberty limit, and every memory output that reaches further than a buffer step away
    # is buffered.
    proc buffer_driver {iterm} {
        upvar driven driven
        set net [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        if {[llength $loads] == 0} {
            return
        }
        incr driven
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -load_pins $loads -location [buffer_location $iterm] \
            -buffer_name eco_drive_$driven -net_name eco_drive_net_$driven
    }
    set driven 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_IOPad* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
                continue
            }
            if {[$master isBlock]} {
                set box [$iterm getBBox]
                set reach 0
                foreach load [$net getITerms] {
                    set load_box [$load getBBox]
                    set reach [expr {max($reach, abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin]))}]
                }
                if {$reach > $::env(CTS_BUFFER_DISTANCE) * 1000} {
                    buffer_driver $iterm
                }
            } else {
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {[llength $pin] == 1 && [get_property $pin slew_max] > $::env(ECO_MAX_SLEW_NS)} {
                    buffer_driver $iterm
                }
            }
        }
    }
    buffer_memory_inputs
    # Drivers on the paths that miss setup at slow
    # A gate that drives a long routed wire on a failing path gets the buffer too, under the
    # general bound: an sg13g2_nand2_2 behind the monitor memory's read data drove 230 fF at
    # 1.23 ns of slew into mon_word[19], and repair_timing, unable to buffer it (RSZ-0075), left
    # that path at -0.100 ns (fifth pass).
    set path_driven 0
    set seen {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -corner slow] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $::env(ECO_PATH_SLEW_NS)} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "NULL" || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]
                || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
                continue
            }
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]
                || [[$iterm getNet] getName] in $seen} {
                continue
            }
            lappend seen [[$iterm getNet] getName]
            buffer_driver $iterm
            incr path_driven
        }
    }
    puts "eco: $driven drivers of long nets and memory inputs buffered, $path_driven of them on failing paths"
    summary "long nets buffered"

    repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
} elseif {$mode eq "hold"} {
    set driven 0
    buffer_memory_inputs
    puts "eco: $driven memory inputs buffered"
    # Setup by sizing alone, ahead of the hold repair: the second pass's hold buffers and the
    # rerouting of their neighbours left a CSR read path at 0.000 ns and the hold pass at -0.027
    # ns (release 1.5). New buffers stay out, since their wire-load estimate broke setup once.
    repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
        -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin [expr {$mode eq "shift" ? $::env(SHIFT_ECO_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN)}] \
    -max_buffer_percent 2
# Memory inputs again after the hold repair, in every pass: a hold cell that the repair put at a
# wave memory's data pin left it at 1.00 ns of slew at slow (trial with smaller tree leaves)
set driven 0
buffer_memory_inputs
puts "eco: $driven memory inputs buffered after the hold repair"
detailed_placement

# Nets on a new, moved or resized cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# Nets of cells that the repair removed
foreach name [array names before] {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    foreach {pin net_name} [lindex $before($name) 3] {
        set net [$block findNet $net_name]
        if {$net_name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $net_name $net
        }
    }
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
# The new buffers crowd some pins' neighbourhoods: one trial stopped here on GRT-0232. The
# detailed router clears the little overflow that is left.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${tag}_congestion.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $reports/${tag}_route_drc.rpt -verbose 1

# Antenna rounds in a session of their own
# This session's incremental global route ends with some congestion left to the detailed
# router, and a repair_antennas here then handed the router guides that it refused
# (DRT-0352, two trials). A new session reads the routed wiring without that state.
write_db $::env(BUILD)/$::env(ECO_STAGE)_routed.odb
exec openroad -no_init -threads $::env(ROUTE_THREADS) -exit $::env(FLOW)/eco_antenna.tcl >@ stdout 2>@ stderr
