# Global placement
source $::env(FLOW)/load.tcl
load_stage 2_6_regions

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Timing-driven placement reruns the timer on every pass and the chains are not in yet,
# so the placer works on wire length and the repair after stitching handles timing.
#
# The placer counts the keep-out's placement blockage into the area of every fence, which
# leaves the small port fences with a negative free area (GPL-0304). The keep-out has no
# rows, so the placer keeps cells out of it anyway: we lift the blockage for this step and
# put it back after.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach box $blockages {
    odb::dbBlockage_create $block {*}$box
}

write_db $::env(BUILD)/3_1_global.odb
