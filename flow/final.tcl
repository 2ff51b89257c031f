# Metal fill and the final database
source $::env(FLOW)/load.tcl
load_stage 5_2_route

# Metal fill for the density rules, over the core less the keep-out
# The keep-out is left bare for the monitor and sensor added at assembly, so the fill
# goes into the two rectangles around it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
        set keepout $box
    }
}
set um [expr {double([$block getDbUnitsPerMicron])}]
lassign [list [expr {[$core xMin] / $um}] [expr {[$core yMin] / $um}] [expr {[$core xMax] / $um}] \
             [expr {[$core yMax] / $um}]] x0 y0 x1 y1
if {$keepout eq ""} {
    error "final: the keep-out blockage is missing"
}
set kx [expr {[$keepout xMax] / $um}]
set ky [expr {[$keepout yMax] / $um}]
density_fill -rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json -area [list $kx $y0 $x1 $y1]
density_fill -rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json -area [list $x0 $ky $kx $y1]

# The keep-out's box, for the front-end fill in the GDS
set out [open $::env(BUILD)/6_final.keepout w]
puts $out [format "%.3f %.3f %.3f %.3f" [expr {[$keepout xMin] / $um}] [expr {[$keepout yMin] / $um}] $kx $ky]
close $out

global_connect
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
