# Lane pad spread: each data pad against its lane clock pad, at one corner

# Views
# The same views as the sign-off: the platform's standard-cell liberty (an older revision
# than the kit's, with other delay tables) and the kit's pads and SRAMs. The LEFs come
# with the database.
set kit $::env(KIT)
set corner $::env(CORNER)
array set views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![info exists views($corner)]} {
    error "pad spread: no views for corner $corner"
}
lassign $views($corner) cell_view pad_view sram_view
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_view}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${pad_view}.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${sram_view}.lib
}
read_db $::env(SPREAD_DB)
source $::env(FLOW)/rc.tcl
rc_setup

set limit $::env(PAD_SPREAD_NS)
set failures {}

# Constraints
# The functional mode as the sign-off reads it: the lane clocks generated at their pads,
# the window as output delays against them, the derates of the shared settings.
set sdc $::env(ROOT)/constraints/func.sdc
if {[info exists ::env(SPREAD_SDC)] && $::env(SPREAD_SDC) ne ""} {
    set sdc $::env(SPREAD_SDC)
}
source $sdc
set_operating_conditions -analysis_type on_chip_variation

set lanes {a b}
set bits {0 1 2 3 4 5 6 7 8 9 10 11}
set missing {}
foreach lane $lanes {
    foreach name [concat lane_${lane}_ck [lmap bit $bits {string cat "lane_${lane}_d\[$bit\]"}]] {
        if {[llength [get_ports -quiet $name]] == 0} {
            lappend missing $name
            lappend failures "port $name is not in the design"
        }
    }
}

# Clock tree
# The lane clock pads are timed only with propagated clocks, since an ideal DCO leaves
# the generated clocks without source latency. Before the tree the DCO net is one
# unbuffered net, so its wire to each lane register is taken as zero and the clock pins
# get a leaf's slew: the figure is then the spread from the registers on.
set_propagated_clock [all_clocks]
set clocking "propagated clocks"
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
    set clocking "no tree yet, lane registers clocked together"
    foreach register [get_fanin -to [get_ports {lane_a_ck lane_b_ck lane_a_d[*] lane_b_d[*]}] \
                          -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $clock_pin] != 1} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        set_assigned_delay -net -from $driver -to $clock_pin 0.0
        set_assigned_transition 0.1 $clock_pin
    }
}

# Parasitics
# SPREAD_SPEF names a SPEF or a folder with one for each corner view, such as the
# sign-off's parasitics folder. Without it the corner's SPEF beside the database (the
# flow's extraction, NAME_CORNER.spef) is taken, and failing that a placement estimate.
set spef ""
if {[info exists ::env(SPREAD_SPEF)] && $::env(SPREAD_SPEF) ne ""} {
    set spef $::env(SPREAD_SPEF)
    if {[file isdirectory $spef]} {
        set spef [file join $spef $cell_view.spef]
    }
    if {![file exists $spef]} {
        error "pad spread: no parasitics at $spef"
    }
} elseif {[file exists [file rootname $::env(SPREAD_DB)]_$corner.spef]} {
    set spef [file rootname $::env(SPREAD_DB)]_$corner.spef
}
if {$spef ne ""} {
    read_spef $spef
    set wiring "extracted parasitics"
} else {
    estimate_parasitics -placement
    set wiring "placement estimate"
}

# Check of one pad edge
# Returns the data arrival, the clock pad arrival, the common path credit, the clock pad
# edge and the slack. The credit is read from the timer's own path report, which gives it
# with the sign that it takes in the required time.
set scratch [file join $::env(BUILD) reports pad_spread_$corner.json]
file mkdir [file dirname $scratch]
proc check {port edge delay} {
    set ends [find_timing_paths -path_delay $delay -${edge}_to [get_ports $port] \
                  -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return ""
    }
    set end [lindex $ends 0]
    set scale [sta::time_ui_sta 1.0]
    set data [expr {[$end data_arrival_time] / $scale}]
    set clock [expr {[$end target_clk_delay] / $scale}]
    set slack [expr {[$end slack] / $scale}]

    # The report frees the path ends found above
    report_checks -path_delay $delay -${edge}_to [get_ports $port] -format json > $::scratch
    set channel [open $::scratch]
    set text [read $channel]
    close $channel
    if {![regexp {"crpr": *([-+0-9.eE]+)} $text -> credit]
        || ![regexp {"target_clock_edge": *"(rise|fall)"} $text -> clock_edge]} {
        error "pad spread: no common path credit in the report for $port ($edge)"
    }
    return [list $data $clock [expr {abs($credit) / $scale}] $clock_edge $slack]
}

# Spread by lane
# Early is the earliest data edge less the latest clock pad edge, late the latest data
# edge less the earliest clock pad edge, each with the timer's common path credit. The
# window is what the output delays and the clock uncertainty leave: the slack added to
# the spread.
set report [open $::env(BUILD)/reports/pad_spread_$corner.txt w]
puts $report "# $corner, $clocking, $wiring $spef, $::env(SPREAD_DB), $sdc"
puts $report "# lane pad edge clock_edge data_early clock_late credit spread_early data_late clock_early credit spread_late window_early window_late"
set rows {}
set summary {}
set worst_paths {}
foreach lane $lanes {
    set clock lane_${lane}_ck
    set worst_early ""
    set worst_late ""
    set window_early ""
    set window_late ""
    foreach bit $bits {
        set port "lane_${lane}_d\[$bit\]"
        if {[lsearch -exact $missing $port] >= 0} {
            continue
        }
        set pad_early ""
        set pad_late ""
        foreach edge {rise fall} {
            set hold [check $port $edge min]
            set setup [check $port $edge max]
            if {$hold eq "" || $setup eq ""} {
                lappend failures "$port ($edge) is not timed against $clock"
                continue
            }
            lassign $hold data_early clock_late credit_early clock_edge hold_slack
            lassign $setup data_late clock_early credit_late clock_edge setup_slack
            set spread_early [expr {$data_early - $clock_late + $credit_early}]
            set spread_late [expr {$data_late - $clock_early - $credit_late}]
            set window_early [expr {$spread_early - $hold_slack}]
            set window_late [expr {$spread_late + $setup_slack}]
            puts $report [format "%s %-12s %-4s %-4s %7.3f %7.3f %6.3f %7.3f %7.3f %7.3f %6.3f %7.3f %7.3f %6.3f" \
                              $lane $port $edge $clock_edge $data_early $clock_late $credit_early $spread_early \
                              $data_late $clock_early $credit_late $spread_late $window_early $window_late]
            if {$pad_early eq "" || $spread_early < [lindex $pad_early 0]} {
                set pad_early [list $spread_early $edge $hold_slack]
            }
            if {$pad_late eq "" || $spread_late > [lindex $pad_late 0]} {
                set pad_late [list $spread_late $edge $setup_slack]
            }
            if {$worst_early eq "" || $spread_early < [lindex $worst_early 0]} {
                set worst_early [list $spread_early $port $edge $clock_edge]
            }
            if {$worst_late eq "" || $spread_late > [lindex $worst_late 0]} {
                set worst_late [list $spread_late $port $edge $clock_edge]
            }
        }
        if {$pad_early eq "" || $pad_late eq ""} {
            continue
        }
        set verdict [expr {[lindex $pad_early 2] < 0 || [lindex $pad_late 2] < 0 ? "fail" : "pass"}]
        lappend rows [list $lane $port $pad_early $pad_late $window_early $window_late $verdict $clock_edge]
    }
    if {$worst_early eq ""} {
        lappend failures "lane $lane has no timed data pad"
        continue
    }

    # The window must not be wider than the requirement
    foreach window [list [expr {-$window_early}] $window_late] {
        if {$window > $limit + 1e-4} {
            lappend failures [format "lane %s: the constraints allow %.3f ns, more than the %.3f ns required" \
                                  $lane $window $limit]
        }
    }
    # Before the tree the lane clock's launch buffers are not in yet, and they set where
    # the clock pad falls in the data. Only the width of the spread is judged there.
    if {$clocking ne "propagated clocks"} {
        set width [expr {[lindex $worst_late 0] - [lindex $worst_early 0]}]
        if {$width > $window_late - $window_early} {
            lappend failures [format "lane %s: the data spread over %.3f ns around %s, wider than the %.3f ns window" \
                                  $lane $width $clock [expr {$window_late - $window_early}]]
        }
    } else {
        if {[lindex $worst_early 0] < $window_early} {
            lappend failures [format "lane %s: %s (%s) leads the %s edge of %s by %.3f ns" $lane \
                                  {*}[lrange $worst_early 1 3] $clock [expr {-[lindex $worst_early 0]}]]
        }
        if {[lindex $worst_late 0] > $window_late} {
            lappend failures [format "lane %s: %s (%s) trails the %s edge of %s by %.3f ns" $lane \
                                  {*}[lrange $worst_late 1 3] $clock [lindex $worst_late 0]]
        }
    }
    lappend worst_paths [list min [lindex $worst_early 1] [lindex $worst_early 2]] \
        [list max [lindex $worst_late 1] [lindex $worst_late 2]]
    lappend summary [list $lane $worst_early $worst_late $window_early $window_late]
}
file delete $scratch
close $report

# Worst paths in full
foreach path $worst_paths {
    lassign $path delay port edge
    report_checks -path_delay $delay -${edge}_to [get_ports $port] -format full_clock_expanded \
        -fields {slew cap} -digits 4 >> $::env(BUILD)/reports/pad_spread_$corner.txt
}

# Table for the board
# One row file for each corner, and an RST table of every corner timed on this database
# with these parasitics.
set stamp "[file normalize $::env(SPREAD_DB)] [file mtime $::env(SPREAD_DB)] [file dirname $spef] $clocking"
set channel [open $::env(BUILD)/reports/pad_spread_$corner.rows w]
puts $channel $stamp
foreach row $rows {
    puts $channel $row
}
close $channel

proc rst_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq ""} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

proc ns {value} {
    if {abs($value) < 0.0005} {
        return 0.000
    }
    format %+.3f $value
}

set table_rows {}
foreach name [lsort [glob -nocomplain $::env(BUILD)/reports/pad_spread_*.rows]] {
    set channel [open $name]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne $stamp} {
        continue
    }
    regexp {pad_spread_(.*)\.rows$} [file tail $name] -> row_corner
    foreach line [lrange $lines 1 end] {
        lappend table_rows [list $row_corner {*}$line]
    }
}
set rst [open $::env(BUILD)/reports/pad_spread.rst w]
puts $rst ".. Generated by flow/pad_spread.tcl from [file tail $::env(SPREAD_DB)] with $wiring[expr {$spef ne "" ? " ([file join {*}[lrange [file split [file dirname $spef]] end-2 end]])" : ""}]. Do not edit."
puts $rst ""
puts $rst "Lane pad spread"
puts $rst "==============="
puts $rst ""
puts $rst "Each data pad against its lane clock pad, which falls on the rising DCO edge that launches"
puts $rst "the data. Early is the earliest data edge less the latest clock edge, late the latest data"
puts $rst "edge less the earliest clock edge, in ns, with 5% OCV and the timer's common path credit"
puts $rst "($clocking, $wiring, [file tail $::env(SPREAD_DB)])."
puts $rst ""
set body {}
foreach lane $lanes {
    foreach row_corner {slow fast} {
        set worst_early ""
        set worst_late ""
        set verdict pass
        foreach row $table_rows {
            lassign $row corner_name row_lane port pad_early pad_late window_early window_late pad_verdict
            if {$corner_name ne $row_corner || $row_lane ne $lane} {
                continue
            }
            if {$worst_early eq "" || [lindex $pad_early 0] < [lindex $worst_early 0]} {
                set worst_early [list [lindex $pad_early 0] "$port [lindex $pad_early 1]"]
            }
            if {$worst_late eq "" || [lindex $pad_late 0] > [lindex $worst_late 0]} {
                set worst_late [list [lindex $pad_late 0] "$port [lindex $pad_late 1]"]
            }
            set window "[ns $window_early] / [ns $window_late]"
            if {$pad_verdict ne "pass"} {
                set verdict fail
            }
        }
        if {$worst_early ne ""} {
            lappend body [list [string toupper $lane] $row_corner "[ns [lindex $worst_early 0]] [lindex $worst_early 1]" \
                              "[ns [lindex $worst_late 0]] [lindex $worst_late 1]" $window $verdict]
        }
    }
}
puts $rst [rst_table {Lane Corner "Worst early, pad, edge" "Worst late, pad, edge" Window Result} $body]
foreach lane $lanes {
    set body {}
    set lane_edge ""
    foreach row [lsort -index 0 -decreasing [lsort -dictionary -index 2 $table_rows]] {
        lassign $row row_corner row_lane port pad_early pad_late window_early window_late verdict clock_edge
        if {$row_lane ne $lane} {
            continue
        }
        set lane_edge $clock_edge
        lappend body [list $port $row_corner "[ns [lindex $pad_early 0]] [lindex $pad_early 1]" \
                          "[ns [lindex $pad_late 0]] [lindex $pad_late 1]" \
                          "[ns $window_early] / [ns $window_late]" $verdict]
    }
    set title "Lane [string toupper $lane] against the $lane_edge edge of lane_${lane}_ck"
    puts $rst "\n$title\n[string repeat - [string length $title]]\n"
    puts $rst [rst_table {"Data pad" Corner "Early, edge" "Late, edge" "Window" Result} $body]
}
close $rst

# Summary
puts ""
puts "Lane pad spread at the $corner corner, $clocking, $wiring"
puts [format "%-5s %-30s %-30s %-17s %s" lane "early (ns), pad, edge" "late (ns), pad, edge" window result]
foreach entry $summary {
    lassign $entry lane worst_early worst_late window_early window_late
    set verdict [expr {[lindex $worst_early 0] < $window_early || [lindex $worst_late 0] > $window_late ? "fail" : "pass"}]
    if {$clocking ne "propagated clocks"} {
        set width [expr {[lindex $worst_late 0] - [lindex $worst_early 0]}]
        set verdict [format "%s, width %.3f ns" [expr {$width > $window_late - $window_early ? "fail" : "pass"}] $width]
    }
    puts [format "%-5s %-30s %-30s %-17s %s" $lane \
              "[ns [lindex $worst_early 0]] [lindex $worst_early 1] [lindex $worst_early 2]" \
              "[ns [lindex $worst_late 0]] [lindex $worst_late 1] [lindex $worst_late 2]" \
              "[ns $window_early]/[ns $window_late]" $verdict]
}
foreach message $failures {
    puts "PAD SPREAD FAIL: $message"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "pad spread: both lanes inside their windows at the $corner corner"
