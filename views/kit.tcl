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
# the ECO's own additions (FUNC_SDC_EXTRA, paths from the project root), as its sign-off reads them.
# With drivers 0, the board drivers of constraints/common.sdc (set_driving_cell on every input)
# are left out: write_timing_model counts an input's driving cell into every arc from it, so
# a model written with them carries the board buffer's delay, which the user's own driver
# then adds again (clock-to-output late, and hold at the receiver read better than it is).
proc read_func_sdc {{drivers 1}} {
    if {$drivers} {
        read_sdc $::env(ROOT)/constraints/func.sdc
    } else {
        set dir $::env(VIEWS_OUT)/sdc_no_drivers_$::env(CORNER)
        file mkdir $dir
        foreach name {common.sdc func.sdc} {
            set in [open $::env(ROOT)/constraints/$name]
            set text [read $in]
            close $in
            set kept {}
            set dropped 0
            foreach line [split $text "\n"] {
                if {[regexp {^\s*set_driving_cell\M} $line]} {
                    incr dropped
                } else {
                    lappend kept $line
                }
            }
            if {$name eq "common.sdc" && $dropped != 1} {
                error "kit: expected one set_driving_cell line in constraints/common.sdc, found $dropped"
            }
            set out [open $dir/$name w]
            puts -nonewline $out [join $kept "\n"]
            close $out
        }
        read_sdc $dir/func.sdc
    }
    if {[info exists ::env(FUNC_SDC_EXTRA)]} {
        foreach file $::env(FUNC_SDC_EXTRA) {
            read_sdc $::env(ROOT)/$file
        }
    }
}
