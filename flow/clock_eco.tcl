# Clock ECO on the routed database: extra tree levels taken out
#
# The tree step keeps a copy of DCO's falling-edge inverter on three DCO leaves (and of
# MON_CLK's on twelve) after their loads have moved to the lane spines. Those copies drive
# nothing, and their nets are signal nets, so the tree's clean-up of cells without a load
# passes them by. The repair step's rule for registers on trunk nets then counts such a copy as
# a buffer, takes the leaf for a trunk and gives its one register another buffer: on the
# release 1.1 database read_alive_q sat one level below its neighbours, at 2.510 ns from the DCO
# pad at slow against at most 2.380, and DCO's skew read 0.612 ns against 0.5 (sixth pass).
# Here a trunk buffer whose input net drives nothing else but idle copies is removed, its loads
# moved onto that net, and the idle copies on it removed too; the nets are routed again, and
# antenna rounds and the extraction follow in a session of their own (eco_antenna.tcl).
source $::env(FLOW)/load.tcl
load_stage $::env(CLOCK_ECO_FROM)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

# A cell of the tree whose outputs drive nothing
proc idle {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [loads $net]] > 0} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removals {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_trunk_* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        continue
    }
    set others {}
    set alone 1
    foreach iterm [loads $input] {
        set other [$iterm getInst]
        if {$other eq $inst} {
            continue
        }
        if {![idle $other]} {
            set alone 0
            break
        }
        lappend others $other
    }
    if {$alone} {
        lappend removals [list $inst $input $output $others]
    }
}
puts "clock eco: [llength $removals] trunk buffers with nothing else on their input"

remove_fillers
global_route -start_incremental
set touched {}
foreach removal $removals {
    lassign $removal inst input output others
    set moved {}
    foreach iterm [loads $output] {
        lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
        $iterm connect $input
    }
    puts "clock eco: [$inst getName] removed, [join $moved {, }] onto [$input getName]"
    odb::dbInst_destroy $inst
    if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
    }
    odb::dbNet_destroy $output
    foreach other $others {
        puts "clock eco: idle [$other getName] ([[$other getMaster] getName]) removed"
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getName] ne [$input getName]} {
                set dangling $net
            }
        }
        odb::dbInst_destroy $other
        if {[info exists dangling]} {
            if {[$dangling getWire] ne "NULL"} {
                odb::dbWire_destroy [$dangling getWire]
            }
            if {[llength [$dangling getITerms]] == 0 && [llength [$dangling getBTerms]] == 0} {
                odb::dbNet_destroy $dangling
            }
            unset dangling
        }
    }
    dict set touched [$input getName] $input
}
# Release 1.5's tree has no such buffer, and its database passes through unchanged
if {[llength $removals] == 0} {
    puts "clock eco: nothing to remove"
}
foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "clock eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/$::env(CLOCK_ECO_TO)_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $reports/$::env(CLOCK_ECO_TO)_route_drc.rpt -verbose 1
write_db $::env(BUILD)/$::env(CLOCK_ECO_TO)_routed.odb
exec env ECO_STAGE=$::env(CLOCK_ECO_TO) ECO_TAG=$::env(CLOCK_ECO_TO) openroad -no_init -threads $::env(ROUTE_THREADS) \
    -exit $::env(FLOW)/eco_antenna.tcl >@ stdout 2>@ stderr
