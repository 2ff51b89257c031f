# Kit views, the Liberty of one corner (CORNER: slow, typ or fast) and the database
set kit $::env(KIT)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells, pads and SRAMs; the SRAMs' fast view is characterised at -55 C. The standard cells'
# Liberty is the platform's copy, which the sign-off reads (an older revision than the kit's).
array set views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corner $::env(CORNER)
if {![info exists views($corner)]} {
    error "kit: no views for corner $corner"
}
lassign $views($corner) cell_view pad_view sram_view
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_view}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${pad_view}.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${sram_view}.lib
}

read_db $::env(VIEWS_DB)

# The functional mode's constraints: constraints/func.sdc and, for a database with an ECO,
# the ECO's own additions (FUNC_SDC_EXTRA, paths from the project root), as its sign-off reads them
proc read_func_sdc {} {
    read_sdc $::env(ROOT)/constraints/func.sdc
    if {[info exists ::env(FUNC_SDC_EXTRA)]} {
        foreach file $::env(FUNC_SDC_EXTRA) {
            read_sdc $::env(ROOT)/$file
        }
    }
}
