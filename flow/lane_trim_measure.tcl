# Lane trim: the lane window at one corner on the routed wiring, with some cells resized
#
# One session for each corner and each set of changes, since the lane clocks are generated
# at their pads and a session with several corners mixes their latencies, and since the
# generated clocks' latency is not updated incrementally after a change in the same session.
# The changes are made before the parasitics are read, so every net keeps its extracted
# wiring and only the pins' capacitance and the cells' delays differ.
#
# CORNER       slow, typ or fast
# TRIM_DB      the routed database
# TRIM_SPEF    the corner's SPEF of that database (rc.tcl: the sign-off's extraction)
# TRIM_CHANGES a file of "instance master" lines, or empty for none
# TRIM_OUT     rows "port setup_slack hold_slack" for each lane data port
# TRIM_KNOBS   when set, the cells that may be resized are written there instead
#
# A knob is a cell on a lane register's output net that is not on the way to the pad: the
# scan buffer of the port fence, and the next-state gates of the lane clock's toggle
# register. A larger one loads the register more and delays that register's edge at the pad
# by a few picoseconds, much finer than the 30 to 40 ps of a clock tap's cell step. The lane
# clock's tap is a knob too.
source $::env(FLOW)/load.tcl
read_db $::env(TRIM_DB)
rc_setup
set block [ord::get_db_block]

proc lane_ports {lane} {
    set ports [list lane_${lane}_ck]
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend ports "lane_${lane}_d\[$bit\]"
    }
    return $ports
}

# Cells of one family, smallest first: sg13g2_buf_1, sg13g2_buf_2 and so on
proc family_sizes {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
        return {}
    }
    if {[regexp {dfrbp|sdfrbp|sdfbbp|dll|dlh|tie|fill|decap|antenna|lgcp|sighold|dlygate|ebufn|einvn} $family]} {
        return {}
    }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach cell [$lib getMasters] {
            if {[regexp "^${family}_(\[0-9\]+)\$" [$cell getName] -> other]} {
                lappend sizes $other
            }
        }
    }
    return [lmap size [lsort -integer -unique $sizes] {string cat ${family}_$size}]
}

if {[info exists ::env(TRIM_KNOBS)] && $::env(TRIM_KNOBS) ne ""} {
    set out [open $::env(TRIM_KNOBS) w]
    puts $out "# lane kind port register knob master sizes"
    foreach lane {a b} {
        foreach port [lane_ports $lane] {
            set kind [expr {[string match *_ck $port] ? "clock" : "data"}]
            set cone {}
            foreach cell [get_fanin -to [get_ports $port] -only_cells] {
                set inst [sta::sta_to_db_inst $cell]
                if {$inst ne "NULL"} {
                    lappend cone [$inst getName]
                }
            }
            foreach register [get_fanin -to [get_ports $port] -startpoints_only -only_cells] {
                set inst [sta::sta_to_db_inst $register]
                if {$inst eq "NULL"} {
                    continue
                }
                set q [$inst findITerm Q]
                if {$q eq "NULL" || [$q getNet] eq "NULL"} {
                    continue
                }
                # The register's clock tap: the lane clock's tap sets where the clock falls and
                # scales with the corner unlike the loads, and a data tap moves its pair of bits
                # (fifth pass). A data tap is listed once for each of its ports.
                if {$kind eq "data" || [string match *toggle_q* [$inst getName]]} {
                    set tap [[[$inst findITerm CLK] getNet] getFirstOutput]
                    if {$tap ne "NULL" && [string match lane_*_spine_tap_* [[$tap getInst] getName]]} {
                        set cell [$tap getInst]
                        set sizes [family_sizes [[$cell getMaster] getName]]
                        if {[llength $sizes] > 1} {
                            set tap_kind [expr {$kind eq "data" ? "tap" : "clock"}]
                            puts $out [join [list $lane $tap_kind $port [$inst getName] [$cell getName] \
                                                 [[$cell getMaster] getName] {*}$sizes] " "]
                        }
                    }
                }
                foreach load [[$q getNet] getITerms] {
                    set cell [$load getInst]
                    set name [$cell getName]
                    if {![$load isInputSignal] || $name in $cone || [$cell isFixed]} {
                        continue
                    }
                    set master [[$cell getMaster] getName]
                    set sizes [family_sizes $master]
                    if {[llength $sizes] > 1} {
                        puts $out [join [list $lane $kind $port [$inst getName] $name $master {*}$sizes] " "]
                    }
                }
            }
        }
    }
    close $out
    exit
}

# The changes
set changed 0
if {[info exists ::env(TRIM_CHANGES)] && $::env(TRIM_CHANGES) ne ""} {
    set file [open $::env(TRIM_CHANGES)]
    foreach line [split [read $file] \n] {
        if {[llength $line] != 2} {
            continue
        }
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "lane trim: no instance $name"
        }
        set new_master [[ord::get_db] findMaster $master]
        if {$new_master eq "NULL" || ![$inst swapMaster $new_master]} {
            error "lane trim: $name cannot take $master"
        }
        incr changed
    }
    close $file
}

read_spef $::env(TRIM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
set out [open $::env(TRIM_OUT) w]
puts $out "# $::env(CORNER) $changed changes: port setup_slack hold_slack"
foreach lane {a b} {
    foreach port [lrange [lane_ports $lane] 1 end] {
        set object [get_ports $port]
        puts $out [format "%s %.6f %.6f" $port [get_property $object slack_max] [get_property $object slack_min]]
    }
}
close $out
