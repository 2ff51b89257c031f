# Interface figures of a routed database at one corner (PART: lanes, func or shift)
source [file join [file dirname [info script]] kit.tcl]
read_spef $::env(SPEF)
set part $::env(PART)
set figures [open $::env(FIGURES)/${part}_$corner.txt w]

proc figure {name value {where ""}} {
    puts $::figures [string trim [format "%s %.3f %s" $name $value $where]]
}

proc port {pin} {
    return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

# Worst path of a search: its slack, the arrival at its end, its startpoint and, for a
# register, the clock buffers above it. A path is gone after the next search, so nothing
# else is kept.
proc search {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "datasheet: no path for $args"
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set tree {}
    if {![port $start]} {
        set clock_pin [[[sta::sta_to_db_pin $start] getInst] findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set tree [tree_path $clock_pin]
        }
    }
    return [dict create slack [get_property $path slack] arrival [get_property [lindex [get_property $path points] end] arrival] \
                start [get_full_name $start] tree $tree]
}

proc edge_time {clock edge} {
    return [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
}

# Worst setup or hold slack over register-to-register paths between two edges of one clock
proc register_slack {clock from to delay} {
    set paths [find_timing_paths -${from}_from [get_clocks $clock] -${to}_to [get_clocks $clock] -path_delay $delay \
                   -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        if {![port [get_property $path startpoint]] && ![port [get_property $path endpoint]]} {
            return [get_property $path slack]
        }
    }
    return ""
}

# Clock buffers from a register's clock pin up to the first cell that is no buffer or inverter
proc tree_path {iterm} {
    set path {}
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

# Shared clock path credit of two register-launched paths
# Timed apart, the two paths take the 5% derates on their common clock buffers in opposite
# directions. Each pair is credited with the early-late difference at the deepest buffer
# that both registers share, as the timer's own reconvergence credit does. Where the two
# paths cross that buffer on different edges, the smaller of the two edges' credits is taken.
proc credit {path other} {
    set second [dict get $other tree]
    foreach name [dict get $path tree] {
        if {[lsearch -exact $second $name] >= 0} {
            set pin [get_pins $name]
            set rise [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
            set fall [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall]}]
            return [expr {min($rise, $fall)}]
        }
    }
    return 0.0
}

# DAC lanes
# The lane pads are measured as outputs of DCO: the lane clock falls from the rising DCO
# edge through its toggle register and rises from the falling edge through the copy
# register. The DAC takes data on the rising lane clock edge, so the setup it sees runs
# from the latest data edge to the earliest clock rise, and the hold from the latest clock
# rise to the earliest data edge of the next cycle. Board trace matching and the DCO's
# jitter (3% of its period) come off both.
if {$part eq "lanes"} {
    read_func_sdc
    delete_generated_clock [get_clocks {LANE_A_CK LANE_B_CK}]
    set_output_delay 0.0 -clock DCO [get_ports {lane_a_ck lane_b_ck lane_a_d[*] lane_b_d[*]}]
    set_propagated_clock [all_clocks]
    set period [get_property [get_clocks DCO] period]
    set half [expr {$period / 2.0}]
    set trace 0.1
    set jitter [expr {0.03 * $period}]
    figure dco_period $period

    foreach lane {a b} {
        set clock lane_${lane}_ck
        foreach {name from to delay} {fall_early rise fall min fall_late rise fall max
                                      rise_early fall rise min rise_late fall rise max} {
            set path($name) [search -${from}_from [get_clocks DCO] -${to}_to [get_ports $clock] -path_delay $delay]
            set time($name) [expr {[dict get $path($name) arrival] - [edge_time DCO $from]}]
        }
        set low_min [expr {$half + $time(rise_early) - $time(fall_late) + [credit $path(rise_early) $path(fall_late)]}]
        set low_max [expr {$half + $time(rise_late) - $time(fall_early) - [credit $path(rise_late) $path(fall_early)]}]
        figure lane_${lane}_low_min $low_min
        figure lane_${lane}_low_max $low_max
        figure lane_${lane}_high_min [expr {$period - $low_max}]
        figure lane_${lane}_high_max [expr {$period - $low_min}]

        set skew_early ""
        set skew_late ""
        set setup ""
        set hold ""
        for {set bit 0} {$bit < 12} {incr bit} {
            set data "lane_${lane}_d\[$bit\]"
            foreach edge {rise fall} {
                set early [search -rise_from [get_clocks DCO] -${edge}_to [get_ports $data] -path_delay min]
                set late [search -rise_from [get_clocks DCO] -${edge}_to [get_ports $data] -path_delay max]
                set where "$data:$edge"
                set value [expr {[dict get $early arrival] - $time(fall_late) + [credit $early $path(fall_late)]}]
                if {$skew_early eq "" || $value < [lindex $skew_early 0]} {
                    set skew_early [list $value $where]
                }
                set value [expr {[dict get $late arrival] - $time(fall_early) - [credit $late $path(fall_early)]}]
                if {$skew_late eq "" || $value > [lindex $skew_late 0]} {
                    set skew_late [list $value $where]
                }
                set value [expr {$half + $time(rise_early) - [dict get $late arrival] + [credit $late $path(rise_early)] \
                                     - $trace - $jitter}]
                if {$setup eq "" || $value < [lindex $setup 0]} {
                    set setup [list $value $where]
                }
                set value [expr {$period + [dict get $early arrival] - $half - $time(rise_late) + [credit $early $path(rise_late)] \
                                     - $trace - $jitter}]
                if {$hold eq "" || $value < [lindex $hold 0]} {
                    set hold [list $value $where]
                }
            }
        }
        figure lane_${lane}_skew_min {*}$skew_early
        figure lane_${lane}_skew_max {*}$skew_late
        figure lane_${lane}_dac_setup {*}$setup
        figure lane_${lane}_dac_hold {*}$hold
    }
}

# Functional mode: clocks, monitor ADC, SPI and trigger
if {$part eq "func"} {
    read_func_sdc
    set_propagated_clock [all_clocks]

    # Register paths by edge pair, with the constraints' uncertainty. A half-cycle path
    # loses its slack as the phase it crosses shortens.
    foreach clock {CORE_CLK DCO MON_CLK SCK} {
        set period [get_property [get_clocks $clock] period]
        figure ${clock}_period $period
        foreach {from to} {rise rise fall fall rise fall fall rise} {
            set slack [register_slack $clock $from $to max]
            if {$slack ne ""} {
                figure ${clock}_setup_${from}_$to $slack
            }
        }

        # Shortest pulse at the registers' clock pins, with the pad at 50%, by the pad phase
        # that makes it. An inverted sink turns the pad's low phase into its high phase.
        set half [expr {$period / 2.0}]
        array unset shortest
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0} {
                continue
            }
            set rise_min [get_property $pin arrival_min_rise]
            set rise_max [get_property $pin arrival_max_rise]
            set fall_min [get_property $pin arrival_min_fall]
            set fall_max [get_property $pin arrival_max_fall]
            if {[lsearch -regexp [list $rise_min $rise_max $fall_min $fall_max] {^$|INF}] >= 0} {
                continue
            }
            set high [expr {fmod($fall_min - $rise_max + 2 * $period, $period)}]
            set low [expr {$period - fmod($fall_max - $rise_min + 2 * $period, $period)}]
            set inverted [expr {fmod($rise_max, $period) > $half}]
            foreach {phase width} [list high $high low $low] {
                set pad [expr {($phase eq "high") != $inverted ? "high" : "low"}]
                if {![info exists shortest($pad)] || $width < $shortest($pad)} {
                    set shortest($pad) $width
                }
            }
        }
        figure ${clock}_pulse_high $shortest(high)
        figure ${clock}_pulse_low $shortest(low)
    }

    # The port windows below are between a clock and data from the same source, so no
    # uncertainty applies.
    set_clock_uncertainty 0.0 [all_clocks]

    # Monitor ADC: data launched at each MON_CLK edge and taken by the registers of that edge
    set mon_data [get_ports {mon_d[*]}]
    set period [get_property [get_clocks MON_CLK] period]
    unset_input_delay -clock MON_CLK $mon_data
    unset_input_delay -clock MON_CLK -clock_fall $mon_data
    foreach edge {rise fall} {
        set reference [expr {$edge eq "fall" ? "-clock_fall" : ""}]
        set_input_delay 0.0 -clock MON_CLK {*}$reference $mon_data
        set setup [search -from $mon_data -${edge}_to [get_clocks MON_CLK] -path_delay max]
        set hold [search -from $mon_data -${edge}_to [get_clocks MON_CLK] -path_delay min]
        figure mon_setup_$edge [expr {$period - [dict get $setup slack]}] [dict get $setup start]
        figure mon_hold_$edge [expr {-[dict get $hold slack]}] [dict get $hold start]
        unset_input_delay -clock MON_CLK {*}$reference $mon_data
    }

    # SPI inputs against the rising SCK edge; chip select includes the recovery and removal
    # of the clear that it releases
    set period [get_property [get_clocks SCK] period]
    foreach name {spi_mosi spi_cs_n} {
        unset_input_delay -clock SCK -clock_fall [get_ports $name]
        set_input_delay 0.0 -clock SCK [get_ports $name]
        set setup [search -from [get_ports $name] -rise_to [get_clocks SCK] -path_delay max]
        set hold [search -from [get_ports $name] -rise_to [get_clocks SCK] -path_delay min]
        figure ${name}_setup [expr {$period - [dict get $setup slack]}]
        figure ${name}_hold [expr {-[dict get $hold slack]}]
    }
    foreach delay {min max} {
        set miso [search -fall_from [get_clocks SCK] -to [get_ports spi_miso] -path_delay $delay]
        figure spi_miso_$delay [expr {[dict get $miso arrival] - [edge_time SCK fall]}]
    }

    # Trigger: its bound and hold exception are lifted to see the synchroniser's aperture
    if {![info exists static_inputs]} {
        error "datasheet: the functional constraints no longer name static_inputs"
    }
    unset_path_exceptions -from $static_inputs
    unset_path_exceptions -hold -from $static_inputs
    set_input_delay 0.0 -clock CORE_CLK [get_ports trigger]
    set period [get_property [get_clocks CORE_CLK] period]
    set setup [search -from [get_ports trigger] -path_delay max]
    set hold [search -from [get_ports trigger] -path_delay min]
    figure trigger_setup [expr {$period - [dict get $setup slack]}]
    figure trigger_hold [expr {-[dict get $hold slack]}]
}

# Scan shift: the tester's input window and the scan outputs against core_clk
if {$part eq "shift"} {
    read_sdc $::env(ROOT)/constraints/shift.sdc
    set_propagated_clock [all_clocks]
    set period [get_property [get_clocks CORE_CLK] period]
    figure shift_period $period
    set inputs [get_ports {scan_in[*]}]
    figure scan_in_setup_slack [dict get [search -from $inputs -path_delay max] slack]
    figure scan_in_hold_slack [dict get [search -from $inputs -path_delay min] slack]
    foreach delay {min max} {
        set value ""
        foreach edge {rise fall} {
            set paths [find_timing_paths -${edge}_from [get_clocks CORE_CLK] -to [get_ports {scan_out[*]}] \
                           -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            foreach path $paths {
                set time [expr {[get_property [lindex [get_property $path points] end] arrival] - [edge_time CORE_CLK $edge]}]
                if {$value eq "" || ($delay eq "max" ? $time > $value : $time < $value)} {
                    set value $time
                }
            }
        }
        if {$value eq ""} {
            error "datasheet: no path from core_clk to scan_out"
        }
        figure scan_out_$delay $value
    }
}

close $figures
puts "datasheet: $part figures at $corner written"
