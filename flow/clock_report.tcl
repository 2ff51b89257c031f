# Clock insertion delay from the pad and skew over every sink, at one corner
source $::env(FLOW)/load.tcl
read_db $::env(CLOCK_DB)
rc_setup
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set failures {}

# Parasitics
# A routed database is read with the extraction named by CLOCK_SPEF at this corner's scale
# (make extract), a placed one estimated from its placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef_base ""
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef_base $::env(CLOCK_SPEF)
}
if {$routed} {
    set spef ${spef_base}_$corner.spef
    if {$spef_base eq "" || ![file readable $spef]} {
        puts "CLOCK FAIL: $::env(CLOCK_DB) is routed and has no extraction at the $corner corner\
              (CLOCK_SPEF '$spef_base')"
        exit 1
    }
    read_spef $spef
    set wiring "extracted wiring ([file tail $spef])"
} elseif {$spef_base ne ""} {
    puts "CLOCK FAIL: $::env(CLOCK_DB) is not routed, so its extraction $spef_base does not apply"
    exit 1
} else {
    estimate_parasitics -placement
    set wiring "wiring estimated from placement"
}

# Annotation
# A net that the SPEF leaves out is timed as bare pins and reads early, so every driver
# with a load must be annotated. Drivers with no load, and the bond pad nets between a
# port and its pad, have no wire to annotate.
if {$routed} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set block [ord::get_db_block]
    set bare {}
    foreach line [split $listing \n] {
        if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        set driver [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        if {$driver eq "NULL"} {
            lappend bare $inst_name/$pin_name
            continue
        }
        set net [$driver getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {$load ne $driver && !([string match sg13g2_IOPad* [[[$load getInst] getMaster] getName]]
                                      && [[$load getMTerm] getName] eq "pad")} {
                lappend bare $inst_name/$pin_name
                break
            }
        }
    }
    if {[llength $bare] > 0} {
        puts "CLOCK FAIL: [llength $bare] drivers with loads have no parasitics in $spef, first [lindex $bare 0]"
        exit 1
    }
}

# Sinks
# Every register's clock pin, and the clock pins of the SRAMs. Clock gates pass the clock
# on and are no sinks. Each sink takes its rising input: flops and SRAMs load on it, and
# the lockup latches close on it.
set macro_pins {}
foreach inst [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[llength [get_property $pin clocks]] > 0} {
                lappend macro_pins $pin
            }
        }
    }
}

proc clocked_by {pin clock_name} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $clock_name} {
            return 1
        }
    }
    return 0
}

# A register reached by two clocks (a scan path between domains, say) is listed under
# both by all_registers, so each pin is kept only under the clock that reaches it.
proc sinks {clock_name macro_pins} {
    set found {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {![string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]
            && [clocked_by $pin $clock_name]} {
            lappend found $pin
        }
    }
    foreach pin $macro_pins {
        if {[clocked_by $pin $clock_name]} {
            lappend found $pin
        }
    }
    return $found
}

# Latency of one sink's rising input, and the source edge that makes it
# A sink behind an odd number of inverters rises from the source's falling edge, half a
# period later, and reads later in rise than in fall; its latency counts from that edge.
proc latency {pin half} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq "" || $rise eq "-INF" || $fall eq "-INF"} {
        return ""
    }
    if {$rise > $fall} {
        return [list [expr {$rise - $half}] fall]
    }
    return [list $rise rise]
}

# Clocks
# Skew is the spread of one source edge over its sinks. The input pads rise and fall
# unequally (about 0.6 ns at the slow corner), which moves every falling-edge sink alike,
# so the two edges are judged apart and the offset between them is printed.
file mkdir $::env(BUILD)/reports
set detail [open $::env(BUILD)/reports/clock_sinks_$corner.txt w]
puts $detail "# clock edge sink latency_ns ($corner, $wiring)"
set rows {}
if {[llength $::env(CLOCK_LIMITS)] == 0} {
    lappend failures "no clock limits are set (CLOCK_LIMITS)"
}
foreach entry $::env(CLOCK_LIMITS) {
    lassign [split $entry :] name latency_limit skew_limit
    if {!([string is double -strict $latency_limit] || $latency_limit eq "-")
        || ![string is double -strict $skew_limit]} {
        lappend failures "clock $name has no numeric limits in '$entry'"
        continue
    }
    if {[llength [get_clocks -quiet $name]] == 0} {
        lappend failures "clock $name is not in the constraints"
        continue
    }
    set half [expr {[get_property [get_clocks $name] period] / 2.0}]
    set pins [sinks $name $macro_pins]
    if {[llength $pins] == 0} {
        lappend failures "clock $name reaches no sink"
        continue
    }
    array unset earliest
    array unset latest
    array unset counts
    set unclocked 0
    foreach pin $pins {
        set measured [latency $pin $half]
        if {$measured eq ""} {
            incr unclocked
            continue
        }
        lassign $measured value edge
        puts $detail [format "%s %s %s %.3f" $name $edge [get_full_name $pin] $value]
        incr counts($edge)
        if {![info exists earliest($edge)] || $value < [lindex $earliest($edge) 0]} {
            set earliest($edge) [list $value [get_full_name $pin]]
        }
        if {![info exists latest($edge)] || $value > [lindex $latest($edge) 0]} {
            set latest($edge) [list $value [get_full_name $pin]]
        }
    }
    if {$unclocked > 0} {
        lappend failures "$name: $unclocked sinks have no clock arrival"
    }
    foreach edge {rise fall} {
        if {![info exists earliest($edge)]} {
            continue
        }
        set insertion [lindex $latest($edge) 0]
        set skew [expr {$insertion - [lindex $earliest($edge) 0]}]
        set verdict pass
        if {$latency_limit ne "-" && $insertion > $latency_limit} {
            set verdict fail
            lappend failures [format "%s (%s): insertion delay %.3f ns at %s, limit %.3f ns" $name $edge $insertion \
                                  [lindex $latest($edge) 1] $latency_limit]
        }
        if {$skew > $skew_limit} {
            set verdict fail
            lappend failures [format "%s (%s): skew %.3f ns between %s and %s, limit %.3f ns" $name $edge $skew \
                                  [lindex $earliest($edge) 1] [lindex $latest($edge) 1] $skew_limit]
        }
        lappend rows [list $name $edge $counts($edge) [lindex $earliest($edge) 0] $insertion $skew $latency_limit \
                          $skew_limit $verdict]
    }
}
close $detail

# Table
puts ""
puts "Clock insertion delay and skew at the $corner corner, $wiring"
puts [format "%-9s %-5s %6s %10s %10s %8s %9s %8s  %s" clock edge sinks "min (ns)" "max (ns)" skew "max lim" \
          "skew lim" result]
foreach row $rows {
    lassign $row name edge count low high skew latency_limit skew_limit verdict
    puts [format "%-9s %-5s %6d %10.3f %10.3f %8.3f %9s %8.3f  %s" $name $edge $count $low $high $skew \
              $latency_limit $skew_limit $verdict]
}
foreach message $failures {
    puts "CLOCK FAIL: $message"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "clock report: every clock within its limits at the $corner corner"
