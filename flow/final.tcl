# Metal fill and the final database
source $::env(FLOW)/load.tcl
load_stage 5_5_clock_eco

# Metal fill for the density rules
# Fill covers everything inside the pad ring, the ring space too, and stands 0.8 um apart
# (1.2 um in the platform's rules), 0.5 um on Metal2 and Metal3, which need it for their
# 25% in every 800 um window and Metal2 for its 35% over the chip. Smaller shapes after
# the first fill the gaps between core wires. Metal2 starts with 5 um squares, the widest
# fill the kit allows, and still needs the pad ring's Metal2 fill added in the GDS stage.
# One area keeps one grid of fill shapes. Four areas around the keep-out each started a
# grid of their own, and shapes broke the fill spacing where two areas met.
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

# The keep-out is left bare for the monitor and sensor added at assembly.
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

# The keep-out's box, for the front-end fill in the GDS
set out [open $::env(BUILD)/6_final.keepout w]
puts $out [format "%.3f %.3f %.3f %.3f" $kx0 $ky0 $kx1 $ky1]
close $out

global_connect
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
