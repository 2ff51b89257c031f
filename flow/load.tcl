# Kit views and the slow corner, read where the kit installs them
set kit $::env(KIT)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl

proc load_stage {name} {
    read_db $::env(BUILD)/$name.odb
    rc_setup
}
