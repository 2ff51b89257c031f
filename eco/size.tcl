# ECO 1 sizing: the drivers on the paths that the ECO's new wiring slowed, made stronger in place
#
# On the routed wiring the reset fan-out from u_csr.reset_q into the monitor FIFO's read
# pointer read -0.571 ns at slow. Its nets kept their lengths, but the new wires beside them
# made them 10 to 25% heavier, and the weak drivers on them (nand2_2, buf_2 and inv_2 into
# 160 to 340 fF) lost the release's +0.090 ns. repair_timing on the routed database stopped
# on a neighbour's net (ODB-0373). Each weak driver on a failing path takes the next size of
# its own function where that fits in its own sites or in the filler beside it, so that no
# cell moves and only the resized cells' nets are routed again.
#
# The same session mends the hold misses left on old paths whose capture leaf took new
# flops (rise_q -> pair_first_q at fast, -0.022 ns), with a delay cell in front of the
# endpoint where setup has room for it; SIZE_MODE shift does only that, in scan shift.
# SIZE_SPEF names the routed stage whose extraction the untouched nets keep.
source $::env(FLOW)/corners.tcl
load_stage $::env(SIZE_FROM)
remove_fillers
set mode $::env(SIZE_MODE)
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $::env(ROOT)/constraints/func.sdc
    source $::env(ECO)/crossings.sdc
    set_false_path -to [get_ports {lane_a_d[*] lane_b_d[*]}]
} else {
    read_sdc $::env(ROOT)/constraints/shift.sdc
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/$::env(SIZE_SPEF)_$corner.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

proc summary {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
                  [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
                  [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
summary "before"

# Stronger cells of one function
set ladders {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
    {sg13g2_nand2_1 sg13g2_nand2_2}
    {sg13g2_nor2_1 sg13g2_nor2_2}
}
proc stronger {master} {
    foreach ladder $::ladders {
        set index [lsearch $ladder $master]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$index + 1}]]
        }
    }
    return ""
}

# A cell fits if its wider box overlaps no other cell and stays in the core
proc fits {inst master} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [$box yMax]
    set core [$::block getCoreArea]
    if {$x1 > [$core xMax]} {
        return 0
    }
    foreach other [$::block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set o [$other getBBox]
        if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
            return 0
        }
    }
    return 1
}

proc refresh {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(BUILD)/$::env(SIZE_SPEF)_$corner.spef
    }
}
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) 1
}

set resized {}
for {set round 1} {$round <= $::env(SIZE_ROUNDS) && $mode eq "func"} {incr round} {
    set changed 0
    foreach path [find_timing_paths -corner slow -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                      -group_path_count 50 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $::env(SIZE_SLEW_NS)} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set name [$inst getName]
            if {[dict exists $resized $name] || [string match clk* $name] || [string match *lane_* $name]} {
                continue
            }
            set next [stronger [[$inst getMaster] getName]]
            if {$next eq ""} {
                continue
            }
            set master [$db findMaster $next]
            if {![fits $inst $master]} {
                puts "size: $name ([[$inst getMaster] getName]) has no room for $next"
                continue
            }
            puts [format "size: %s %s -> %s, slew %.3f ns" $name [[$inst getMaster] getName] $next [get_property $pin slew_max]]
            dict set resized $name [[$inst getMaster] getName]
            replace_cell $name $next
            incr changed
        }
    }
    refresh
    summary "round $round"
    if {$changed == 0} {
        break
    }
}
puts "size: [dict size $resized] cells resized"

# Drivers of long new nets
# The cone's cells stand at the centre of what they join, and a few of them drive a wire across
# the south: an o21ai_1 into the monitor memory's address register read 4.5 ns of slew at slow.
# Each driver over the slew bound (ECO_MAX_SLEW_NS) gets a strong buffer beside it that takes the
# whole wire, as the release's ECO does (flow/eco.tcl).
set driven 0
foreach net [$block getNets] {
    if {$mode ne "func" || [$net getSigType] ne "SIGNAL" || ![string match eco1_* [$net getName]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $pin slew_max] <= $::env(ECO_MAX_SLEW_NS)} {
        continue
    }
    set box [$driver getBBox]
    incr driven
    insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -load_pins $loads \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name eco1_drive_$driven -net_name eco1_drive_net_$driven
    puts [format "size: %s drives %.3f ns of slew, buffered" [get_full_name $pin] [get_property $pin slew_max]]
}
if {$driven > 0} {
    refresh
    summary "long nets buffered"
}

# Hold misses, one delay cell an endpoint a round
set delays 0
for {set round 1} {$round <= $::env(SIZE_ROUNDS)} {incr round} {
    set ends {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $::env(SIZE_HOLD_MARGIN) \
                          -group_path_count 100 -endpoint_path_count 1] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    set inserted 0
    foreach name [dict keys $ends] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input" || [string match *lane_* $name]} {
            continue
        }
        if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN) + $::env(ECO_HOLD_SETUP_ROOM)} {
            puts "size: $name misses hold and has no setup room for a delay cell"
            continue
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        incr delays
        incr inserted
        insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name eco1_${mode}_hold_$delays -net_name eco1_${mode}_hold_net_$delays
        puts [format "size: delay cell before %s, hold slack %.3f ns" $name [get_property $pin slack_min]]
    }
    refresh
    summary "hold round $round"
    if {$inserted == 0} {
        break
    }
}
puts "size: $delays delay cells"

# Memory input diodes
# The release puts an antenna diode beside every memory input, since the memories' abstracts
# carry no antenna values (integration notes). Sweeping the old port A cones took 22 of them
# with their nets, so each memory input without one gets it back. They are made last, since the
# parasitics estimate stopped on them once they were in (EST-0104).
set diodes 0
set diode_master [$db findMaster $::env(ANTENNA_CELL)]
foreach inst [$block getInsts] {
    if {$mode ne "func" || ![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set has_diode 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} {
                set has_diode 1
            }
        }
        if {$has_diode} {
            continue
        }
        set box [$iterm getBBox]
        incr diodes
        set diode [odb::dbInst_create $block $diode_master eco1_sram_diode_$diodes]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
    }
}
puts "size: $diodes memory input diodes put back"

# Only the new cells are placed; every other cell stays where it is
set locked {}
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $::env(BUILD)/reports/$::env(SIZE_TO)_setup_slow.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD)/reports/$::env(SIZE_TO)_hold_fast.txt
check_placement -verbose
write_db $::env(BUILD)/$::env(SIZE_TO).odb
