# Kit views with the slow and the fast corner in one session, for repair across corners
# The standard cells' Liberty is the platform's copy, which the sign-off reads (an older
# revision than the kit's, with other delay tables); pads and SRAMs are the kit's.
source $::env(FLOW)/rc.tcl
set kit $::env(KIT)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

define_corners slow fast
array set views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
foreach corner {slow fast} {
    lassign $views($corner) cell_view pad_view sram_view
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_view}.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_${pad_view}.lib
    foreach macro $macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${sram_view}.lib
    }
}

proc load_stage {name} {
    read_db $::env(BUILD)/$name.odb
    rc_setup {slow fast}
}
