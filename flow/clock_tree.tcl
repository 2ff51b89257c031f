# Clock trees for CORE_CLK, DCO, MON_CLK and SCK, built at the slow corner
source $::env(FLOW)/load.tcl
load_stage 3_3_place
read_sdc $::env(ROOT)/constraints/func.sdc

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

# Test clock muxes beside their pads
# Each mux goes to the core edge in front of its clock pad, so that a domain's tree starts
# there and not beside the other test logic. The buffers that repair put on the long wire
# from the pad to the mux are taken out first; the tree builder buffers what is left.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {pad mux} {u_pad_dco u_dco_mux u_pad_mon_clk u_mon_mux u_pad_spi_sck u_sck_mux} {
    set pad_pin [[$block findInst $pad] findITerm p2c]
    set wire_buffers {}
    set net [$pad_pin getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
                lappend wire_buffers [[$iterm getInst] getName]
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    if {[llength $wire_buffers] > 0} {
        remove_buffers {*}$wire_buffers
    }
    set box [$pad_pin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
    set cell [$block findInst u_core.u_clock_reset.$mux.u_cell]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts "clock tree: $mux beside $pad at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]), [llength $wire_buffers] wire buffers removed"
}
detailed_placement

# The falling-edge registers take their clock through an inverter from synthesis. A copy
# of it beside each group of loads keeps the builder from buffering an inverted net.
repair_clock_inverters

# Trees
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8
# sinks. Test mode is held off, so each clock mux starts the tree of its own domain, and
# the builder balances the gated branches against the free ones level by level. No
# non-default rule is applied, because repair_timing later stops on one (ODB-0445).
# CTS_LEAF_BUFFER, where set, drives the leaf clusters in place of the builder's own choice
set leaf_buffer {}
if {$::env(CTS_LEAF_BUFFER) ne ""} {
    set leaf_buffer [list -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)]
}
clock_tree_synthesis {*}$leaf_buffer \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none

# Legal places for the tree's buffers
# Buffers that landed in a port fence join no group, so legalisation moves them out.
detailed_placement
check_placement -verbose

# Lane spines
# Each lane's thirteen pads must switch within 0.6 ns of each other, so its registers
# need a clock that divides as late as possible. The builder's tree splits them near its
# root, and the derates on the unshared branches alone cost about 0.4 ns of the window.
# Each lane gets its own spine instead: a feed buffer beside the DCO mux, a trunk buffer
# at the middle of the lane, and one tap buffer for each pair of neighbouring registers.
# The falling-edge copy register keeps an inverter of its own behind its tap.
proc connect_clock {block iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc new_clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc new_cell {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set spine_roots {}
set mux_output [[[$block findInst u_core.u_clock_reset.u_dco_mux.u_cell] findITerm X] getNet]
set mux_box [[$block findInst u_core.u_clock_reset.u_dco_mux.u_cell] getBBox]
foreach lane {a b} {
    set registers {}
    foreach register [get_fanin -to [get_ports "lane_${lane}_ck lane_${lane}_d*"] -startpoints_only -only_cells] {
        set inst [sta::sta_to_db_inst $register]
        set clock_pin [$inst findITerm CLK]
        set driver [[$clock_pin getNet] getFirstOutput]
        set inverted [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                               $inst $inverted]
    }
    # Lane A runs up the east edge, lane B along the north edge
    set axis [expr {$lane eq "a" ? 1 : 0}]
    set registers [lsort -integer -index $axis $registers]
    set xs {}
    set ys {}
    foreach register $registers {
        lappend xs [lindex $register 0]
        lappend ys [lindex $register 1]
    }
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

    # Neighbours share a tap where they stand close enough
    set groups {}
    set index 0
    while {$index < [llength $registers]} {
        set first [lindex $registers $index]
        set second [lindex $registers [expr {$index + 1}]]
        if {$second ne "" && abs([lindex $first $axis] - [lindex $second $axis]) <= $::env(LANE_PAIR_UM) * 1000} {
            lappend groups [list $first $second]
            incr index 2
        } else {
            lappend groups [list $first]
            incr index
        }
    }

    # Trunks side by side at the middle of the lane, each with at most a cluster of taps
    set feed [new_cell $block $::env(CTS_ROOT_BUFFER) lane_${lane}_spine_feed [$mux_box xMin] [$mux_box yMin]]
    [$feed findITerm A] connect $mux_output
    set feed_net [new_clock_net $block lane_${lane}_spine_feed_net]
    [$feed findITerm X] connect $feed_net
    set trunk_count [expr {([llength $groups] + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
    set trunk_nets {}
    for {set trunk_index 0} {$trunk_index < $trunk_count} {incr trunk_index} {
        set trunk [new_cell $block $::env(CTS_ROOT_BUFFER) lane_${lane}_spine_trunk_$trunk_index $middle_x $middle_y]
        [$trunk findITerm A] connect $feed_net
        set trunk_net [new_clock_net $block lane_${lane}_spine_net_$trunk_index]
        [$trunk findITerm X] connect $trunk_net
        lappend trunk_nets $trunk_net
    }

    set tap_index 0
    foreach group $groups {
        set tap_x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
        set tap_y [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
        # The tap of the lane clock's registers sets where the clock pad falls in the data. A
        # tap whose pair stands far apart drives the longest wire, and one at the far end of
        # the trunk sees its whole wire. Each gets a cell of its own, so that the data taps
        # arrive together and the clock at the window's centre.
        set master $::env(LANE_TAP_BUFFER)
        set registers_here [lmap register $group {[lindex $register 2] getName}]
        if {[lsearch -glob $registers_here *lane_${lane}_toggle_q*] >= 0} {
            set master $::env(LANE_CLOCK_TAP_BUFFER)
        } elseif {abs([lindex $group 0 $axis] - [lindex $group end $axis]) > $::env(LANE_WIDE_PAIR_UM) * 1000
                  || abs(([lindex $group 0 $axis] + [lindex $group end $axis]) / 2 - ($axis ? $middle_y : $middle_x))
                     > $::env(LANE_FAR_TAP_UM) * 1000} {
            set master $::env(LANE_WIDE_TAP_BUFFER)
        }
        set tap [new_cell $block $master lane_${lane}_spine_tap_$tap_index $tap_x $tap_y]
        [$tap findITerm A] connect [lindex $trunk_nets [expr {$tap_index * $trunk_count / [llength $groups]}]]
        set tap_net [new_clock_net $block lane_${lane}_spine_tap_net_$tap_index]
        [$tap findITerm X] connect $tap_net
        foreach register $group {
            lassign $register x y inst inverted
            if {$inverted} {
                set inverter [new_cell $block sg13g2_inv_2 [$inst getName]_spine_inv $x $y]
                [$inverter findITerm A] connect $tap_net
                set inverted_net [new_clock_net $block [$inst getName]_spine_clock]
                [$inverter findITerm Y] connect $inverted_net
                connect_clock $block [$inst findITerm CLK] $inverted_net
            } else {
                connect_clock $block [$inst findITerm CLK] $tap_net
            }
        }
        incr tap_index
    }
    lappend spine_roots [list lane_${lane}_spine_feed [lmap register $registers {[lindex $register 2] getName}]]
    puts "clock tree: lane $lane spine with [llength $registers] registers on $tap_index taps and $trunk_count trunks at ([expr {$middle_x / 1000.0}], [expr {$middle_y / 1000.0}])"
}

# ADC falling-edge branch
# The mon_clk pad passes a falling edge about 0.6 ns later than a rising one (0.85 against
# 0.22 ns at slow), so the falling-edge capture registers, behind the whole tree and an
# inverter, were clocked 0.75 ns after the rising-edge ones. They get a short branch of
# their own from the MON_CLK mux instead: a trunk buffer beside the mux and an inverter
# at each pair of registers. Balancing below brings the branch to the tree's arrival.
set mon_mux [$block findInst u_core.u_clock_reset.u_mon_mux.u_cell]
set mon_output [[$mon_mux findITerm X] getNet]
set mon_box [$mon_mux getBBox]
# The light toggle's falling-edge synchroniser joins the branch too: behind the tree and an
# inverter it was clocked 0.84 ns after the ADC's falling-edge registers (release 1.5 first pass).
proc falling_registers {registers} {
    set found {}
    foreach register $registers {
        set inst [sta::sta_to_db_inst $register]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
            set box [$inst getBBox]
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
        }
    }
    return [lsort -integer -index 0 $found]
}
set adc_registers [falling_registers [get_fanout -from [get_ports {mon_d[*]}] -endpoints_only -only_cells]]
set adc_names [lmap register $adc_registers {[lindex $register 2] getName}]
set other_registers {}
foreach register [falling_registers [all_registers -clock [get_clocks MON_CLK] -cells]] {
    if {[lsearch -exact $adc_names [[lindex $register 2] getName]] < 0} {
        lappend other_registers $register
    }
}
set fall_registers [concat $adc_registers $other_registers]
set fall_pairs {}
set other_first [expr {([llength $adc_registers] + 1) / 2}]
foreach group [list $adc_registers $other_registers] {
    for {set index 0} {$index < [llength $group]} {incr index 2} {
        lappend fall_pairs [lrange $group $index [expr {$index + 1}]]
    }
}
puts "clock tree: [llength $other_registers] falling-edge MON_CLK registers besides the ADC's:\
      [lmap register $other_registers {[lindex $register 2] getName}]"
set trunk [new_cell $block $::env(CTS_ROOT_BUFFER) adc_fall_trunk [$mon_box xMin] [$mon_box yMin]]
[$trunk findITerm A] connect $mon_output
set trunk_net [new_clock_net $block adc_fall_trunk_net]
[$trunk findITerm X] connect $trunk_net
set tap_index 0
foreach pair $fall_pairs {
    set tap_x [expr {([lindex $pair 0 0] + [lindex $pair end 0]) / 2}]
    set tap_y [expr {([lindex $pair 0 1] + [lindex $pair end 1]) / 2}]
    set tap [new_cell $block sg13g2_inv_4 adc_fall_tap_$tap_index $tap_x $tap_y]
    [$tap findITerm A] connect $trunk_net
    set tap_net [new_clock_net $block adc_fall_tap_net_$tap_index]
    [$tap findITerm Y] connect $tap_net
    foreach register $pair {
        connect_clock $block [[lindex $register 2] findITerm CLK] $tap_net
    }
    incr tap_index
}
lappend spine_roots [list adc_fall_trunk [lmap register $fall_registers {[lindex $register 2] getName}]]
# The synchroniser stands near the mux, well ahead of the ADC fences, so its tap is balanced
# on its own after the trunk (0.43 ns before the ADC's registers on the placement estimate).
for {set index $other_first} {$index < $tap_index} {incr index} {
    lappend spine_roots [list adc_fall_tap_$index [lmap register [lindex $fall_pairs $index] {[lindex $register 2] getName}]]
}
puts "clock tree: ADC falling-edge branch with [llength $fall_registers] registers"

# Tree buffers and inverters left without a load are taken out
set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            lappend idle $inst
        }
    }
    if {[llength $idle] == 0} {
        break
    }
    foreach inst $idle {
        set net [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "clock tree: $removed idle tree cells removed"
detailed_placement

# Branch balancing
# The builder gives the SRAMs and the clock gates a shallow tree of their own, so they are
# clocked up to 1.3 ns before the registers. A chain of buffers in front of each SRAM clock
# pin and each clock gate brings its sinks to the registers' median arrival on the same
# edge. Buffers scale with the corner like the tree's own, so the balance holds at fast.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set unit $::env(CTS_BALANCE_STEP)

proc tree_sinks {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set found [concat $found [tree_sinks [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc rise_latency {pin_name} {
    set pin [get_pins $pin_name]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set half [expr {[get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
    return [expr {$rise > $fall ? $rise - $half : $rise}]
}

set branches {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend branches [list "[$inst getName]/$name" [list "[$inst getName]/$name"] [string index $name 0]]
            }
        }
    } elseif {[string match sg13g2_slgcp_* $master]} {
        lappend branches [list "[$inst getName]/CLK" [tree_sinks [[$inst findITerm GCLK] getNet]]]
    }
}

foreach root $spine_roots {
    lassign $root feed registers
    set sinks {}
    foreach name $registers {
        lappend sinks $name/CLK
    }
    lappend branches [list $feed/A $sinks]
}

# Median arrival of each clock's rising edge at its flops, macros and clock gates aside
array set arrivals {}
foreach pin [all_registers -rise_clock [all_clocks] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_*lgcp* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        lappend arrivals([get_name $clock]) [rise_latency [get_full_name $pin]]
    }
}
array set target {}
foreach name [array names arrivals] {
    set sorted [lsort -real $arrivals($name)]
    set target($name) [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# SRAM read ports
# A read takes up to 7 ns of the 8.695 ns core period at the slow corner, while the address
# and data inputs have about 5 ns to spare. Each SRAM port is therefore brought to the median
# arrival of the registers that its read data reaches, less CTS_SRAM_EARLY, instead of the
# clock's median. The earlier clock also eases the SRAM inputs' hold.
proc read_target {root port} {
    regexp {^(.*)/[^/]+$} $root -> inst_name
    set arrivals {}
    foreach register [get_fanout -from [get_pins "$inst_name/${port}_DOUT*"] -endpoints_only -only_cells] {
        set pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $pin] == 1} {
            lappend arrivals [rise_latency [get_full_name $pin]]
        }
    }
    if {[llength $arrivals] == 0} {
        return ""
    }
    set sorted [lsort -real $arrivals]
    return [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] - $::env(CTS_SRAM_EARLY)}]
}

set count 0
foreach branch $branches {
    lassign $branch root sinks port
    set clock [get_name [lindex [get_property [get_pins $root] clocks] 0]]
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [rise_latency $sink]}]
    }
    set mean [expr {$total / [llength $sinks]}]
    set goal $target($clock)
    if {$port ne ""} {
        set read_goal [read_target $root $port]
        if {$read_goal ne ""} {
            set goal [expr {min($goal, $read_goal)}]
        }
    }
    set stages [expr {max(0, int(($goal - $mean) / $unit + 0.5))}]
    regexp {^(.*)/([^/]+)$} $root -> inst_name pin_name
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
        incr count
        insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins [get_pins $root] -location $location \
            -buffer_name clkbal_$count -net_name clkbal_net_$count
    }
    puts [format "clock tree: %s (%s, %d sinks) at %.3f ns against %.3f ns, %d buffers" $root $clock \
              [llength $sinks] $mean $goal $stages]
}
foreach net [$block getNets] {
    if {[string match clkbal_net_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
# Late launch of the lane clocks
# The pads' rise and fall differ, which leaves the window leaning late, so each lane
# clock's toggle register takes its clock through a few more buffers than its data.
foreach lane {a b} {
    foreach register [get_fanin -to [get_ports lane_${lane}_ck] -startpoints_only -only_cells] {
        set inst [sta::sta_to_db_inst $register]
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        for {set stage 0} {$stage < $::env(LANE_LAUNCH_BUFFERS)} {incr stage} {
            incr count
            insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins [get_pins [get_full_name $register]/CLK] \
                -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
                -buffer_name clkbal_$count -net_name clkbal_net_$count
        }
        puts "clock tree: lane $lane launch register [$inst getName] late by $::env(LANE_LAUNCH_BUFFERS) buffers"
    }
}
foreach net [$block getNets] {
    if {[string match clkbal_net_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
# Lockup latches on their launching register's leaf
# The builder takes a latch's enable for no sink of its own and left each lockup latch on
# an inner tree net (up to 430 ps of slew at typical). Each goes to the leaf net of the
# register that launches into it, whose clock it must follow, and stands beside that
# register, in its fence if it has one. Left where the stitcher put it, at the next
# register of the chain, a latch on a lane tap stretched the tap's wire and put 0.4 ns
# on two lane pads.
proc launching_register {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LOCKUP_LATCH)} {
        continue
    }
    set register [launching_register [$inst findITerm D]]
    if {$register eq "" || [$register findITerm CLK] eq "NULL"} {
        error "clock tree: no launching register found for [$inst getName]"
    }
    set leaf [[$register findITerm CLK] getNet]
    # A full leaf (the fanout limit of 8) hands the latch to the net that feeds the leaf's
    # own buffer, which passes beside it.
    set leaf_driver [[$leaf getFirstOutput] getInst]
    if {[llength [$leaf getITerms]] > $::env(CTS_CLUSTER_SIZE) && [$leaf_driver findITerm A] ne "NULL"} {
        set leaf [[$leaf_driver findITerm A] getNet]
    }
    # A lane tap keeps only its registers, so that the taps of a lane stay matched. Latches
    # behind lane registers get a branch of their own instead, a latch trunk beside the lane's
    # trunk and a tap at each latch, so they close with their registers. On the feed net one
    # latch was clocked 0.46 ns before the DCO median and broke its skew (release 1.5 first pass).
    set latch_tap ""
    if {[regexp {^lane_([ab])_spine_tap_net_} [$leaf getName] -> lane]} {
        set latch_trunk_net [$block findNet lane_${lane}_spine_latch_net]
        if {$latch_trunk_net eq "NULL"} {
            set lane_trunk [$block findInst lane_${lane}_spine_trunk_0]
            set latch_trunk [new_cell $block $::env(CTS_ROOT_BUFFER) lane_${lane}_spine_latch {*}[$lane_trunk getLocation]]
            [$latch_trunk findITerm A] connect [$block findNet lane_${lane}_spine_feed_net]
            set latch_trunk_net [new_clock_net $block lane_${lane}_spine_latch_net]
            [$latch_trunk findITerm X] connect $latch_trunk_net
        }
        set tap_index [expr {[llength [$latch_trunk_net getITerms]] - 1}]
        set latch_tap [new_cell $block $::env(LANE_TAP_BUFFER) lane_${lane}_spine_latch_tap_$tap_index \
                           {*}[$register getLocation]]
        [$latch_tap findITerm A] connect $latch_trunk_net
        set leaf [new_clock_net $block lane_${lane}_spine_latch_tap_net_$tap_index]
        [$latch_tap findITerm X] connect $leaf
    }
    connect_clock $block [$inst findITerm GATE_N] $leaf
    set tie [$block findInst "[$inst getName]_tie"]
    set group [$register getGroup]
    foreach cell [list $inst $tie $latch_tap] {
        if {$cell eq "" || $cell eq "NULL"} {
            continue
        }
        $cell setLocation {*}[$register getLocation]
        $cell setPlacementStatus PLACED
        if {$group ne "NULL"} {
            $group addInst $cell
        }
    }
    puts "clock tree: [$inst getName] on [$leaf getName], the leaf of [$register getName]"
}

detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(BUILD)/reports
report_cts -out_file $reports/cts_summary.txt
report_clock_skew > $reports/cts_skew.txt
report_design_area

global_connect
write_db $::env(BUILD)/4_1_cts.odb
