# Abstract LEF of the chip
read_db $::env(VIEWS_DB)

# Keep-out
# The flow keeps routing out of the keep-out with obstructions on Metal1 to Metal5 over the
# placement blockage at the core's southwest corner. They are taken out in this session only,
# so that the abstract leaves the keep-out open for the sensors added at assembly.
set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} {
    error "lef: the keep-out blockage is missing"
}
set removed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
        lappend removed [[$box getTechLayer] getName]
        odb::dbObstruction_destroy $obstruction
    }
}
puts "lef: keep-out obstructions taken out on [join $removed {, }]"

write_abstract_lef $::env(VIEWS_OUT)/dunstable.lef
