# Liberty of the cells, pads and SRAMs at one corner, slow unless CORNER names another
# The standard cells' Liberty is the platform's copy, which the sign-off reads (an older
# revision than the kit's, with other delay tables); pads and SRAMs are the kit's.
set kit $::env(KIT)
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
array set views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![info exists views($corner)]} {
    error "liberty: no views for corner $corner"
}
lassign $views($corner) cell_view pad_view sram_view
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_view}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${pad_view}.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${sram_view}.lib
}
