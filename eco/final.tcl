# ECO 1 final database: metal fill by the release's rules, DEF beside it
source $::env(FLOW)/load.tcl
read_db $::env(BUILD)/$::env(FINAL_FROM).odb
rc_setup
filler_placement $::env(FILL_CELLS)

# Metal fill as the release's final stage makes it (flow/final.tcl has the reasons)
set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    error "final: the keep-out blockage is missing"
}
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pad_depth [expr {[[[ord::get_db] findMaster sg13g2_IOPadIOVdd] getHeight] / $um}]
set ring [expr {$pad_depth + 1.0}]
lassign [list [expr {[$die xMin] / $um + $ring}] [expr {[$die yMin] / $um + $ring}] \
             [expr {[$die xMax] / $um - $ring}] [expr {[$die yMax] / $um - $ring}]] x0 y0 x1 y1
lassign [list [expr {[$keepout xMin] / $um}] [expr {[$keepout yMin] / $um}] \
             [expr {[$keepout xMax] / $um}] [expr {[$keepout yMax] / $um}]] kx0 ky0 kx1 ky1
density_fill -rules $::env(FLOW)/fill.json -area [list $x0 $y0 $x1 $y1]

set removed 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "final: [llength [$block getFills]] fill shapes, $removed taken out of the keep-out"
set out [open $::env(BUILD)/eco1_final.keepout w]
puts $out [format "%.3f %.3f %.3f %.3f" $kx0 $ky0 $kx1 $ky1]
close $out

global_connect
check_placement -verbose
write_db $::env(BUILD)/eco1_final.odb
write_def $::env(BUILD)/eco1_final.def
