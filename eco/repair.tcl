# ECO 1 repair: setup and hold on the nets that the ECO touched, at slow and fast
# REPAIR_FROM and REPAIR_TO name the stages, REPAIR_MODE is func or shift, or fix and
# fix_shift for the rounds on the routed and extracted wiring.
source $::env(FLOW)/corners.tcl
load_stage $::env(REPAIR_FROM)
remove_fillers
set mode $::env(REPAIR_MODE)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set tag $::env(REPAIR_TO)

set ::clock_tree_built 1
set fixing [expr {$mode in {fix fix_shift}}]
if {$mode eq "fix"} {
    set mode func
} elseif {$mode eq "fix_shift"} {
    set mode shift
}
if {$mode eq "func"} {
    read_sdc $::env(ROOT)/constraints/func.sdc
    source $::env(ECO)/crossings.sdc
    # Lane ports: judged by the pad-spread script, as in the release's repairs
    set_false_path -to [get_ports {lane_a_d[*] lane_b_d[*]}]
} else {
    read_sdc $::env(ROOT)/constraints/shift.sdc
}
set_propagated_clock [all_clocks]
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*} $::env(REPAIR_DONT_USE)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Parasitics
# Untouched nets keep the release's extraction at each corner; the new and changed nets
# are estimated from their placement until they are routed.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/${tag}_keep_$corner.spef
}

# What the repair may change
# Only the touched nets and the cells on them, less the clock trees, the pads and the lane
# registers. Everything else is dont_touch, so the repair cannot reach an untouched path
# however close to its margin it stands. A memory on a touched net stays free: hold
# repair puts no buffer in front of a dont_touch cell's pin, and the port A data pins
# need one.
set touched {}
set file [open $::env(BUILD)/${tag}_input.touched]
foreach line [split [read $file] \n] {
    # Names keep their backslashes, so the line is not read as a Tcl list
    if {[regexp {^touched (.*)$} $line -> name]} {
        dict set touched $name 1
    }
}
close $file

# On the routed wiring the ECO's new wires also load their untouched neighbours: the
# reset fan-out from u_csr.reset_q into the monitor FIFO's read pointer read -0.571 ns at
# slow, its nets 10 to 25% heavier than in the release. A fix round frees the nets of
# every path under its margin and every pin over its slew or capacitance limit.
if {$fixing} {
    set freed 0
    proc free_path {path} {
        upvar touched touched freed freed
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 1} {
                set name [get_full_name $net]
                if {![dict exists $touched $name]} {
                    dict set touched $name 1
                    incr freed
                }
            }
        }
    }
    foreach path [find_timing_paths -corner slow -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                      -group_path_count 200 -endpoint_path_count 1] {
        free_path $path
    }
    foreach corner {slow fast} {
        foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $::env(ECO_FIX_HOLD_MARGIN) \
                          -group_path_count 200 -endpoint_path_count 1] {
            free_path $path
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] == 1 && [get_property $pin slew_max] > $::env(ECO_MAX_SLEW_NS)} {
                dict set touched [$net getName] 1
                incr freed
            }
        }
    }
    puts "repair ($::env(REPAIR_MODE)): $freed nets on paths under the margins or over the slew limit freed"
}
set free_cells {}
set free_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $touched $name] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        continue
    }
    incr free_nets
    foreach iterm [$net getITerms] {
        dict set free_cells [[$iterm getInst] getName] 1
    }
}
set held 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![dict exists $free_cells $name] || [string match sg13g2_IOPad* [$master getName]]
        || [string match *lane_* $name] || [string match clk* $name] || [string match eco1_clkleaf_* $name]
        || [string match adc_fall_* $name] || [$master getName] eq $::env(ANTENNA_CELL)} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "repair ($mode): $free_nets nets and [expr {[llength [$block getInsts]] - $held}] cells free"

proc summary {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
                  [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
                  [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
proc reports {suffix} {
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 5 -digits 3 \
            > $::env(BUILD)/reports/${::tag}_setup_${corner}$suffix.txt
        report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 \
            > $::env(BUILD)/reports/${::tag}_hold_${corner}$suffix.txt
    }
}
summary "before"
reports _before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical_before.txt

array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
}

if {$mode eq "func"} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_UM)
    summary "design repaired"
    repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
    summary "setup repaired"
}

# Hold in rounds
# repair_timing -hold misjudged these paths against the release's extraction: it read
# +0.120 ns at slow where the same database read -0.403 ns once the parasitics were read
# again, and then placed no buffer at all on the new port A data pins (RSZ-0064). So each
# round puts one delay cell in front of every endpoint under the margin, on a touched net
# and with setup room for it, and the next round judges on freshly read parasitics.
# In functional mode the margin is the memory pins' one of the release's ECO, for the new
# fall_prev_q paths into port A.
set margin [expr {$mode eq "func" ? $::env(ECO_HOLD_MARGIN) : $::env(SHIFT_HOLD_MARGIN)}]
if {$fixing} {
    set margin $::env(ECO_FIX_HOLD_MARGIN)
}
set hold_cell $::env(ECO_HOLD_CELL)
proc refresh {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(BUILD)/${::tag}_keep_$corner.spef
    }
}
proc hold_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {[$box xMin] / 1000.0}]
    set y [expr {[$box yMin] / 1000.0}]
    set inst [$iterm getInst]
    # A memory pin's cell stands outside the macro's halo, off the pin row (flow/eco.tcl)
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        set step [expr {$::env(MACRO_HALO) + 10}]
        if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMin]} {
            set y [expr {[$macro yMin] / 1000.0 - $step}]
        } else {
            set y [expr {[$macro yMax] / 1000.0 + $step}]
        }
    }
    return [list $x $y]
}
set inserted 0
set skipped {}
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    refresh
    set before_round $inserted
    set done {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
            dict set done [get_full_name [get_property $path endpoint]] 1
        }
    }
    # The path ends are gone once the netlist changes, so the pins are taken by name
    foreach name [dict keys $done] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getNet] isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} {
            dict set skipped $name "untouched"
            continue
        }
        if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN) + $::env(ECO_HOLD_SETUP_ROOM)} {
            dict set skipped $name "no setup room"
            continue
        }
        incr inserted
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [hold_location $pin] \
            -buffer_name eco1_hold_$inserted -net_name eco1_hold_net_$inserted
    }
    puts "hold round $round: [dict size $done] endpoints under the margin, [expr {$inserted - $before_round}] delay cells"
    if {$inserted == $before_round} {
        break
    }
}
refresh
summary "hold repaired"
puts "repair ($mode): $inserted delay cells inserted"
set untouched 0
dict for {name reason} $skipped {
    if {$reason eq "untouched"} {
        incr untouched
    } else {
        puts "repair ($mode): $name left under the hold margin, $reason"
    }
}
puts "repair ($mode): $untouched untouched endpoints under the hold margin left as released"

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        incr added
    } elseif {$before($name) ne [[$inst getMaster] getName]} {
        incr resized
        puts "repair: $name $before($name) -> [[$inst getMaster] getName]"
    }
}
puts "repair ($mode): $added cells added, $resized resized"
refresh
summary "placed"
reports ""
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.txt

# dont_touch is for this session only
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
write_db $::env(BUILD)/$tag.odb
