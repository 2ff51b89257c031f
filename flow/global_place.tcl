# Global placement
source $::env(FLOW)/load.tcl
load_stage 2_5_pdn

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Timing-driven placement reruns the timer on every pass and the chains are not in yet,
# so the placer works on wire length and the repair after stitching handles timing.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $::env(BUILD)/3_1_global.odb
