# ADC data delay: each mon_d bit passes one delay cell on its way to its two capture registers
# The registers sit behind the whole MON_CLK tree, so without it they took the pad's data about
# 2.7 ns after each edge at slow, past the 2.5 ns for which the ADC holds it. The cell moves the
# sampling point back towards the middle of the valid window, where the setup side has room.
source $::env(FLOW)/load.tcl
load_stage $::env(ADC_FROM)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ADC_DELAY_CELL)]

set delay_cells {}
for {set bit 0} {$bit < 12} {incr bit} {
    set net [[[$block findInst u_pad_mon_d_$bit] findITerm p2c] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 2} {
        error "adc delay: mon_d\[$bit\] reaches [llength $loads] pins, not its two capture registers"
    }

    # Beside the registers, in their pad's fence
    set x 0
    set y 0
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [$box yMin]
    }
    set cell [odb::dbInst_create $block $master adc_delay_$bit]
    set group [[[lindex $loads 0] getInst] getGroup]
    if {$group ne "NULL"} {
        $group addInst $cell
    }
    $cell setLocation [expr {$x / 2}] [expr {$y / 2}]
    $cell setPlacementStatus PLACED

    set delayed [odb::dbNet_create $block adc_delay_net_$bit]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $delayed
    lappend delay_cells $cell
}
puts "adc delay: 12 $::env(ADC_DELAY_CELL) cells between the mon_d pads and their registers"

# Supplies before dont_touch, which global_connect passes by (release 1.5, sign-off's grid check)
global_connect
foreach cell $delay_cells {
    $cell setDoNotTouch 1
}

detailed_placement
check_placement -verbose
write_db $::env(BUILD)/$::env(ADC_TO).odb
