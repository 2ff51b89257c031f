# ECO 1 repair: setup and hold on the nets that the ECO touched, at slow and fast
# REPAIR_FROM and REPAIR_TO name the stages, REPAIR_MODE is func or shift.
source $::env(FLOW)/corners.tcl
load_stage $::env(REPAIR_FROM)
set mode $::env(REPAIR_MODE)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set tag $::env(REPAIR_TO)

set ::clock_tree_built 1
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
# Only the touched nets and the cells on them, less the clock trees, the pads, the memories
# and the lane registers. Everything else is dont_touch, so the repair cannot reach an
# untouched path however close to its margin it stands.
set touched {}
set file [open $::env(BUILD)/${tag}_input.touched]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "touched"} {
        dict set touched [lindex $line 1] 1
    }
}
close $file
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
    if {![dict exists $free_cells $name] || [$master isBlock] || [string match sg13g2_IOPad* [$master getName]]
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
# Each round's result is judged on freshly estimated new nets and the release's extraction
# of the rest: the first trial's repair read +0.120 ns at slow and -0.403 ns once the
# parasitics were read again (the new port A data paths).
# In functional mode the margin is the memory pins' one of the release's ECO, for the new
# fall_prev_q paths into port A.
set margin [expr {$mode eq "func" ? $::env(ECO_HOLD_MARGIN) : $::env(SHIFT_HOLD_MARGIN)}]
proc refresh {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(BUILD)/${::tag}_keep_$corner.spef
    }
}
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    refresh
    if {[worst_slack -corner slow -min] >= 0 && [worst_slack -corner fast -min] >= 0} {
        break
    }
    repair_timing -hold -hold_margin $margin -max_buffer_percent 2
    summary "hold round $round"
}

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
