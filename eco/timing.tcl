# ECO 1 timing at one corner on extracted wiring, in one mode, with the new registers' clock
# arrival against their neighbours (functional mode)
source $::env(FLOW)/load.tcl
read_db $::env(TIMING_DB)
rc_setup
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
if {$mode eq "func"} {
    read_sdc $::env(ROOT)/constraints/func.sdc
    source $::env(ECO)/crossings.sdc
    set_false_path -to [get_ports {lane_a_d[*] lane_b_d[*]}]
} else {
    read_sdc $::env(ROOT)/constraints/shift.sdc
}
set_propagated_clock [all_clocks]
set corner $::env(CORNER)
set base $::env(BUILD)/reports/$::env(TIMING_TAG)_${mode}_$corner

set out [open $base.txt w]
foreach {label value} [list setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
                           hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]] {
    puts $out [format "%s %.3f" $label $value]
    puts [format "timing %s %s %s %.3f" $mode $corner $label $value]
}
close $out
report_checks -path_delay max -group_path_count 10 -digits 3 > ${base}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > ${base}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical.txt
if {$mode ne "func"} {
    exit
}

# Clock arrival of each new register against the registers within 100 um on its tree and edge
proc latency {pin} {
    set rise [get_property $pin arrival_max_rise]
    set half [expr {[get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
    return [list [expr {$rise > $half ? $rise - $half : $rise}] [expr {$rise > $half}]]
}
set block [ord::get_db_block]
# The new registers as the clock stage listed them, one a line, name first
set news {}
set file [open $::env(BUILD)/reports/eco1_3_clock.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) .* sinks, driver } $line -> name]} {
        lappend news $name
    }
}
close $file
# Clock pins by name: the timer's names are the database's without its backslashes, and a
# pin pattern would read their brackets as a class
array set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set clock_pins([get_full_name $pin]) $pin
}
proc clock_pin {name} {
    set key "[string map [list "\\" ""] $name]/CLK"
    if {[info exists ::clock_pins($key)]} {
        return $::clock_pins($key)
    }
    return ""
}
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend registers $inst
    }
}
set out [open ${base}_arrivals.txt w]
puts $out "# register clock edge arrival_ns neighbours min_ns max_ns"
foreach name $news {
    set inst [$block findInst $name]
    set pin [clock_pin [$inst getName]]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    lassign [latency $pin] arrival falling
    lassign [$inst getLocation] x y
    set mates {}
    foreach other $registers {
        if {[lsearch -exact $news [$other getName]] >= 0} {
            continue
        }
        lassign [$other getLocation] ox oy
        if {abs($ox - $x) + abs($oy - $y) > 100000} {
            continue
        }
        set other_pin [clock_pin [$other getName]]
        if {[llength $other_pin] != 1 || [llength [get_property $other_pin clocks]] == 0
            || [get_name [lindex [get_property $other_pin clocks] 0]] ne $clock} {
            continue
        }
        lassign [latency $other_pin] other_arrival other_falling
        if {$other_falling == $falling} {
            lappend mates $other_arrival
        }
    }
    set low [expr {[llength $mates] ? [tcl::mathfunc::min {*}$mates] : "nan"}]
    set high [expr {[llength $mates] ? [tcl::mathfunc::max {*}$mates] : "nan"}]
    puts $out [format "%s %s %s %.3f %d %s %s" $name $clock [expr {$falling ? "fall" : "rise"}] $arrival \
                   [llength $mates] $low $high]
}
close $out
