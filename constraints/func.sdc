# Dunstable-MDL functional mode

source [file join [file dirname [info script]] common.sdc]

# Test controls
# Scan shift and the test clock muxes are off in this mode.
set_case_analysis 0 [get_ports test_mode]

# CORE_CLK
create_clock -name CORE_CLK -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks CORE_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CORE_CLK]

# DCO and the forwarded lane clocks
create_clock -name DCO -period 20.0 [get_ports dco]
set_clock_uncertainty -setup 0.6 [get_clocks DCO]
set_clock_uncertainty -hold 0.05 [get_clocks DCO]

# Each lane clock is DCO inverted by the toggle register, its falling-edge copy and the XNOR.
create_generated_clock -name LANE_A_CK -source [get_ports dco] -divide_by 1 -invert [get_ports lane_a_ck]
create_generated_clock -name LANE_B_CK -source [get_ports dco] -divide_by 1 -invert [get_ports lane_b_ck]
# The lane clock falls only on a rising DCO edge, through its toggle register. The copy
# register loads the toggle on each falling edge, so the two are equal before every rising
# edge, the toggle flips there and the XNOR falls. The copy register makes only the rising
# edge. The XNOR is non-unate, so the fall would also be traced from the falling DCO edge
# through the copy register, an edge pair that never occurs (it cost the lane window the
# DCO pad's slower fall, 0.65 ns at slow). DCO is stopped at the copy register's output
# for the lane clocks' source latency.
set_sense -type clock -stop_propagation -clocks [get_clocks DCO] [get_pins {u_core.u_dac_fifo.lane_*_copy_q*/Q}]

# Data and clock pads leave on one DCO edge, so that edge's jitter is common to both and
# only 50 ps on each side is taken from the pad window.
set_clock_uncertainty -setup 0.05 [get_clocks {LANE_A_CK LANE_B_CK}]
set_clock_uncertainty -hold 0.05 [get_clocks {LANE_A_CK LANE_B_CK}]

# MON_CLK
create_clock -name MON_CLK -period 20.0 [get_ports mon_clk]
set_clock_uncertainty -setup 0.6 [get_clocks MON_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks MON_CLK]

# SCK
create_clock -name SCK -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks SCK]
set_clock_uncertainty -hold 0.05 [get_clocks SCK]

# DAC lanes
# Data and clock leave on the same DCO edge, and the lane clock falls there. Both pins
# are compared on that one edge, so the window is the specification's +-0.6 ns of pad
# spread at the pins (multicycle 0 for setup, -1 for hold). This is pin timing between
# DCO and its own generated clock, not a relaxation. Proof: every lane data register and
# the lane clock's toggle register load on the same rising DCO edge, and the clock's
# falling-edge copy only restores the XNOR, so no other edge pair carries a transfer.
set_output_delay -clock LANE_A_CK -clock_fall -max -0.6 $lane_a_data
set_output_delay -clock LANE_A_CK -clock_fall -min 0.6 $lane_a_data
set_output_delay -clock LANE_B_CK -clock_fall -max -0.6 $lane_b_data
set_output_delay -clock LANE_B_CK -clock_fall -min 0.6 $lane_b_data

# Same-edge comparison of lane data with its clock (proof above)
set_multicycle_path 0 -setup -from [get_clocks DCO] -to [get_clocks {LANE_A_CK LANE_B_CK}]
# Same-edge comparison of lane data with its clock (proof above)
set_multicycle_path -1 -hold -from [get_clocks DCO] -to [get_clocks {LANE_A_CK LANE_B_CK}]

# Monitor ADC
# Data is valid from 2.5 ns before to 2.5 ns after each MON_CLK edge, so it changes
# 2.5 ns after an edge and settles 7.5 ns after the edge before (pin timing).
set mon_data [get_ports {mon_d[*]}]
set_input_delay -clock MON_CLK -min 2.5 $mon_data
set_input_delay -clock MON_CLK -max 7.5 $mon_data
set_input_delay -clock MON_CLK -clock_fall -min 2.5 -add_delay $mon_data
set_input_delay -clock MON_CLK -clock_fall -max 7.5 -add_delay $mon_data

# SPI
# MOSI and CS change up to 20 ns after the falling SCK edge. MISO leaves on the falling
# edge and the host samples it on the next rising edge with 10 ns of output delay.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock SCK -clock_fall -min 0.0 $spi_inputs
set_input_delay -clock SCK -clock_fall -max 20.0 $spi_inputs
set_output_delay -clock SCK -min 0.0 [get_ports spi_miso]
set_output_delay -clock SCK -max 10.0 [get_ports spi_miso]

# Asynchronous inputs
# trigger enters through a two-flop synchroniser and rst_n through the reset synchronisers.
# scan_en and scan_in are held still while the chip runs. Each is bounded by one core
# period, so it reaches every register within the cycle in which it is sampled.
set static_inputs [get_ports {trigger rst_n scan_en scan_in[*]}]
# Asynchronous inputs: bounded, no hold relation (see above)
set_max_delay 8.0 -ignore_clock_latency -from $static_inputs
# Asynchronous inputs: bounded, no hold relation (see above)
set_false_path -hold -from $static_inputs

# The scan outputs are gated with test_mode, held at 0 in this mode, so they carry no path.

# Clock-domain crossings
# CORE_CLK, DCO, MON_CLK and SCK are asynchronous. Every crossing between them is a Gray
# pointer, a two-flop synchroniser or data held still while a synchronised toggle
# qualifies it, so each is bounded by the shorter period of its two clocks (8.695 ns
# against CORE_CLK) and has no hold relation. The light toggle goes from DCO into the MON_CLK
# synchronisers, rising and falling, and the same bound keeps its wire well inside the 10 ns
# half-cycle that the falling synchroniser samples in. The SCK-domain reset release, timed as
# recovery against SCK, falls under the CORE_CLK to SCK bound.
# spi_cs_n also enters the CORE_CLK domain through a synchroniser (the SCK-domain reset
# release). Its bound counts from the SCK edge, so it is the pin's own 20 ns input delay
# plus one core period for the wire to the synchroniser.
# Chip-select crossing into CORE_CLK: bounded, no hold relation (see above)
set_max_delay 28.695 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks CORE_CLK]
# Chip-select crossing into CORE_CLK: bounded, no hold relation (see above)
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks CORE_CLK]

foreach {from to} {CORE_CLK DCO DCO CORE_CLK CORE_CLK MON_CLK MON_CLK CORE_CLK CORE_CLK SCK SCK CORE_CLK DCO MON_CLK} {
    # Crossing bound between asynchronous clocks (see above)
    set_max_delay 8.695 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Crossing: no hold relation between asynchronous clocks (see above)
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
