# Lane trim: the chosen cells resized and their nets routed again (flow/lane_trim.py chooses
# them, flow/lane_trim_run.sh runs the rounds). TRIM_FROM names the stage read, TRIM_TO the
# one written. Only the resized cells may move in legalisation; the antenna rounds and the
# extraction follow in a session of their own (eco_antenna.tcl).
source $::env(FLOW)/load.tcl
load_stage $::env(TRIM_FROM)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

set changes {}
set file [open $::env(TRIM_CHANGES)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
        lappend changes $line
    }
}
close $file
puts "lane trim: [llength $changes] cells to resize"

if {[llength $changes] == 0} {
    error "lane trim: no changes in $::env(TRIM_CHANGES)"
}

remove_fillers
global_route -start_incremental
set touched {}
set moved {}
foreach change $changes {
    lassign $change name master
    set inst [$block findInst $name]
    set new_master [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL" || ![$inst swapMaster $new_master]} {
        error "lane trim: $name cannot take $master"
    }
    lappend moved $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

# Legalisation moves only the resized cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "lane trim: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/$::env(TRIM_TO)_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $reports/$::env(TRIM_TO)_route_drc.rpt -verbose 1
write_db $::env(BUILD)/$::env(TRIM_TO)_routed.odb
exec env ECO_STAGE=$::env(TRIM_TO) ECO_TAG=$::env(TRIM_TO) openroad -no_init -threads $::env(ROUTE_THREADS) \
    -exit $::env(FLOW)/eco_antenna.tcl >@ stdout 2>@ stderr
