# Dunstable-MDL scan shift

source [file join [file dirname [info script]] common.sdc]

# Test controls
# Scan shift: the test clock muxes select core_clk for every domain, the reset
# synchronisers pass rst_n through, and every scan flop and clock gate takes its scan path.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: scan_en held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# CORE_CLK
create_clock -name CORE_CLK -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks CORE_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CORE_CLK]

# Tester pins
# The tester drives and strobes every pin on the core_clk pad's edge. We give it a quarter
# of the 40 ns period on each side (10 ns) and hold it to 0 ns, at the pins like every
# other budget of this chip.
set tester [list -clock CORE_CLK]
set tester_inputs [get_ports {scan_in[*] rst_n trigger spi_mosi spi_cs_n mon_d[*]}]
set tester_outputs [get_ports {scan_out[*] spi_miso lane_a_ck lane_b_ck lane_a_d[*] lane_b_d[*]}]
set_input_delay {*}$tester -min 0.0 $tester_inputs
set_input_delay {*}$tester -max 10.0 $tester_inputs
set_output_delay {*}$tester -min 0.0 $tester_outputs
set_output_delay {*}$tester -max 10.0 $tester_outputs
