# Wiring parasitics as the sign-off reads them
#
# The platform's setRC.tcl gives the layer and wire values of the placement and global-route
# estimates, and sets the cut layers at a tenth of the kit's resistance (2 ohm a Via1 to Via4
# cut, against 20 in the kit's technology LEF). The database keeps what it set, and the
# extractor reads it from there. The sign-off extracts with the kit's cut resistances and the
# same rules, and scales the capacitance at its slow corner (max RC) by 1.12 and at its fast
# corner (min RC) by 0.88 through the SPEF's C_UNIT. On the release database the flow's
# extraction read the monitor FIFO's worst setup path at -0.049 ns where the sign-off read
# -0.605 ns; with the kit's cuts, the scaled capacitance and the sign-off's cell views the
# same session read -0.605 ns and the same total (fifth pass, runs/fifth_pass.rst).
#
# rc_setup CORNERS: the platform's values, the kit's cut resistances, and each corner's
# capacitance scale. With no corner named, the session's single corner (the global 'corner'
# of liberty.tcl, slow unless set) is scaled without -corner.
# extract_corners BASE CORNERS: extracts the database, writes BASE.spef at nominal
# capacitance and BASE_CORNER.spef scaled for each corner, and returns the latter.

# The sign-off's capacitance scale at each corner (C_UNIT of its SPEF files)
proc rc_cap_scale {corner} {
    switch -- $corner {
        slow    { return 1.12 }
        fast    { return 0.88 }
        typ     { return 1.0 }
        default { error "rc: no capacitance scale for corner $corner" }
    }
}

# Cut layers and their resistance per cut, in ohms, from the kit's technology LEF
proc kit_cut_resistances {} {
    set file [open $::env(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef]
    set cuts {}
    set layer ""
    set type ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> value]} {
            set type $value
        } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
        }
    }
    close $file
    if {![dict exists $cuts Via1] || ![dict exists $cuts TopVia2]} {
        error "rc: no cut resistances read from the kit's technology LEF"
    }
    return $cuts
}

# The platform's layer and wire settings with their capacitance scaled
proc platform_rc_commands {scale} {
    set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    set commands {}
    foreach line [split [read $file] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
            continue
        }
        set index [lsearch -exact $words -capacitance]
        if {$index < 0} {
            continue
        }
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
        lappend commands $words
    }
    close $file
    if {[llength $commands] == 0} {
        error "rc: no layer settings read from the platform's setRC.tcl"
    }
    return $commands
}

proc rc_setup {{corners {}}} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    dict for {layer ohms} [kit_cut_resistances] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "rc: cut layer $layer is not in the database"
        }
        $tech_layer setResistance $ohms
        if {$layer ne "Cont"} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        }
    }
    if {[llength $corners] == 0} {
        foreach command [platform_rc_commands [rc_cap_scale $::corner]] {
            {*}$command
        }
    } else {
        foreach corner $corners {
            foreach command [platform_rc_commands [rc_cap_scale $corner]] {
                {*}$command -corner $corner
            }
        }
    }
}

proc spef_scaled_copy {source target scale} {
    set in [open $source]
    set text [read $in]
    close $in
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
        error "rc: $source has no '*C_UNIT 1 PF' line"
    }
    set out [open $target w]
    puts -nonewline $out $text
    close $out
}

proc extract_corners {base corners} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $base.spef
    set files {}
    foreach corner $corners {
        spef_scaled_copy $base.spef ${base}_$corner.spef [rc_cap_scale $corner]
        lappend files ${base}_$corner.spef
    }
    return $files
}
