# Lane pad spread: each data pad against its lane clock pad, at one corner
source $::env(FLOW)/load.tcl
read_db $::env(SPREAD_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set corner $::env(CORNER)
set limit $::env(PAD_SPREAD_NS)
set failures {}

# Constraints
# The shared settings bring the derates, board drivers and the 5 pF lane loads. Only DCO is
# clocked here, and the lane pads get a zero output delay so that every pad is an endpoint.
# The forwarded clocks of the functional constraints are left out on purpose: here the lane
# clock pad is measured as data, on the same DCO edge as its data pads.
source $::env(ROOT)/constraints/common.sdc
set_case_analysis 0 [get_ports test_mode]
create_clock -name DCO -period 20.0 [get_ports dco]

set lanes {a b}
set bits {0 1 2 3 4 5 6 7 8 9 10 11}
set missing {}
foreach lane $lanes {
    set names lane_${lane}_ck
    foreach bit $bits {
        lappend names "lane_${lane}_d\[$bit\]"
    }
    foreach name $names {
        if {[llength [get_ports -quiet $name]] == 0} {
            lappend missing $name
        } else {
            set_output_delay 0.0 -clock DCO [get_ports $name]
        }
    }
}
foreach name $missing {
    lappend failures "port $name is not in the design"
}

# Clock tree
# Before the tree is built the DCO net is ideal, so every lane register is clocked at the
# same instant and the figure leaves out the tree's own skew between them.
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
    set_propagated_clock [all_clocks]
    set clocking "propagated DCO tree"
} else {
    set clocking "ideal DCO clock, no tree yet: placement estimate"
}
estimate_parasitics -placement

# Arrival at a pad for one edge, launched by the rising DCO edge at the DCO pad
proc arrival {port edge delay} {
    set paths [find_timing_paths -rise_from [get_clocks DCO] -${edge}_to [get_ports $port] \
                   -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    set points [get_property [lindex $paths 0] points]
    return [get_property [lindex $points end] arrival]
}

# Shared clock path
# The lane clock pad and the data pads are launched through one DCO tree. Timed apart,
# each would take the 5% derates on that shared trunk in opposite directions, a
# pessimism that no silicon shows. Each lane is credited with the early-late difference
# at the deepest tree buffer that all its registers share, as the timer's own
# reconvergence credit does between a launch and a capture path.
proc tree_path {pin} {
    set block [ord::get_db_block]
    set path {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend path "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set iterm [[$driver getInst] findITerm A]
    }
    return $path
}

proc shared_credit {ports} {
    set registers [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
    set shared ""
    foreach register $registers {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $clock_pin] != 1} {
            continue
        }
        set path [tree_path $clock_pin]
        if {$shared eq ""} {
            set shared $path
        } else {
            set kept {}
            foreach name $shared {
                if {[lsearch -exact $path $name] >= 0} {
                    lappend kept $name
                }
            }
            set shared $kept
        }
    }
    if {[llength $shared] == 0} {
        return [list 0.0 "no shared tree buffer"]
    }
    set name [lindex $shared 0]
    set pin [get_pins $name]
    set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    return [list $credit $name]
}

# Spread by lane
# The lane clock falls on the DCO edge that launches the data: the toggle register flips and
# the XNOR with its falling-edge copy goes low. The XNOR is not unate, so the timer also finds
# a rising clock pad from that edge, which the logic never makes; only the fall is taken.
file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/pad_spread_$corner.txt w]
puts $report "# lane pad edge early_ns late_ns spread_early_ns spread_late_ns ($corner, $clocking)"
set rows {}
foreach lane $lanes {
    set clock lane_${lane}_ck
    if {[lsearch $missing $clock] >= 0} {
        continue
    }
    set clock_early [arrival $clock fall min]
    set clock_late [arrival $clock fall max]
    if {$clock_early eq "" || $clock_late eq ""} {
        lappend failures "$clock has no path from the DCO pad"
        continue
    }
    set lane_ports [list $clock]
    foreach bit $bits {
        lappend lane_ports "lane_${lane}_d\[$bit\]"
    }
    set credit 0.0
    set shared "ideal clock"
    if {$clocking ne "ideal DCO clock, no tree yet: placement estimate"} {
        lassign [shared_credit $lane_ports] credit shared
    }
    puts $report [format "%s %-12s fall %7.3f %7.3f (shared path credit %.3f ns at %s)" $lane $clock $clock_early \
                      $clock_late $credit $shared]
    set worst_early ""
    set worst_late ""
    set verdict pass
    foreach bit $bits {
        set port "lane_${lane}_d\[$bit\]"
        if {[lsearch $missing $port] >= 0} {
            set verdict fail
            continue
        }
        foreach edge {rise fall} {
            set early [arrival $port $edge min]
            set late [arrival $port $edge max]
            if {$early eq "" || $late eq ""} {
                lappend failures "$port ($edge) has no path from the DCO pad"
                set verdict fail
                continue
            }
            # Early data against the late clock, late data against the early clock, less the
            # shared path's credit
            set spread_early [expr {$early - $clock_late + $credit}]
            set spread_late [expr {$late - $clock_early - $credit}]
            puts $report [format "%s %-12s %-4s %7.3f %7.3f %7.3f %7.3f" $lane $port $edge $early $late \
                              $spread_early $spread_late]
            if {$worst_early eq "" || $spread_early < [lindex $worst_early 0]} {
                set worst_early [list $spread_early $port $edge]
            }
            if {$worst_late eq "" || $spread_late > [lindex $worst_late 0]} {
                set worst_late [list $spread_late $port $edge]
            }
        }
    }
    if {$worst_early eq ""} {
        continue
    }
    if {[lindex $worst_early 0] < -$limit} {
        set verdict fail
        lappend failures [format "lane %s: %s (%s) leads its clock pad by %.3f ns" $lane {*}[lrange $worst_early 1 2] \
                              [expr {-[lindex $worst_early 0]}]]
    }
    if {[lindex $worst_late 0] > $limit} {
        set verdict fail
        lappend failures [format "lane %s: %s (%s) trails its clock pad by %.3f ns" $lane {*}[lrange $worst_late 1 2] \
                              [lindex $worst_late 0]]
    }
    lappend rows [list $lane $worst_early $worst_late $verdict]
}
close $report

# Table
puts ""
puts "Lane pad spread at the $corner corner, $clocking"
puts [format "%-5s %-7s %-26s %-26s %-10s %s" lane corner "early (ns), pad" "late (ns), pad" limit result]
foreach row $rows {
    lassign $row lane worst_early worst_late verdict
    puts [format "%-5s %-7s %7.3f %-18s %7.3f %-18s +-%.3f   %s" $lane $corner \
              [lindex $worst_early 0] "[lindex $worst_early 1] [lindex $worst_early 2]" \
              [lindex $worst_late 0] "[lindex $worst_late 1] [lindex $worst_late 2]" $limit $verdict]
}
foreach message $failures {
    puts "PAD SPREAD FAIL: $message"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "pad spread: both lanes within +-$limit ns at the $corner corner"
