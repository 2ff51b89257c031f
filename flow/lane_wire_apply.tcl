# Lane wire: cells of a lane clock moved, and resized, so that part of the clock's delay is
# wire. TRIM_FROM names the stage read, TRIM_TO the one written, TRIM_CHANGES holds lines
# "instance master x y" (um, the cell's lower left corner before legalisation). Only the
# moved cells may move in legalisation; antenna rounds and extraction follow in a session of
# their own (eco_antenna.tcl).
source $::env(FLOW)/load.tcl
load_stage $::env(TRIM_FROM)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

set changes {}
set file [open $::env(TRIM_CHANGES)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 4 && ![string match #* $line]} {
        lappend changes $line
    }
}
close $file
if {[llength $changes] == 0} {
    error "lane wire: no changes in $::env(TRIM_CHANGES)"
}

remove_fillers
global_route -start_incremental
set units [$block getDefUnits]
set touched {}
set moved {}
foreach change $changes {
    lassign $change name master x y
    set inst [$block findInst $name]
    set new_master [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
        error "lane wire: no $name or no $master"
    }
    if {[[$inst getMaster] getName] ne $master && ![$inst swapMaster $new_master]} {
        error "lane wire: $name cannot take $master"
    }
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

# Legalisation moves only the moved cells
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
foreach inst $moved {
    set box [$inst getBBox]
    puts [format "lane wire: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
              [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}

foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "lane wire: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/$::env(TRIM_TO)_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $reports/$::env(TRIM_TO)_route_drc.rpt -verbose 1
write_db $::env(BUILD)/$::env(TRIM_TO)_routed.odb
exec env ECO_STAGE=$::env(TRIM_TO) ECO_TAG=$::env(TRIM_TO) openroad -no_init -threads $::env(ROUTE_THREADS) \
    -exit $::env(FLOW)/eco_antenna.tcl >@ stdout 2>@ stderr
