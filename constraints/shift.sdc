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

# Functional inputs
# The tester holds every functional input still for the whole shift: no reset, no trigger,
# SPI deselected and the ADC bus at zero. Only the scan inputs change, so only they get
# input budgets below.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports trigger]
set_case_analysis 1 [get_ports spi_cs_n]
set_case_analysis 0 [get_ports spi_mosi]
set_case_analysis 0 [get_ports {mon_d[*]}]

# Tester pins
# The tester drives the scan inputs between 5 and 10 ns after the core_clk pad's edge. The
# first register of a chain may stand across the die on a tree with 3 ns of latency in
# shift, so a scan input that changed at the edge itself missed hold by 2 ns. The tester
# strobes the outputs 5 ns before the next edge, late enough for MISO, which leaves on the
# falling edge through a 4 mA pad into 10 pF (about 10 ns at slow).
set tester [list -clock CORE_CLK]
set tester_inputs [get_ports {scan_in[*]}]
set tester_outputs [get_ports {scan_out[*] spi_miso lane_a_ck lane_b_ck lane_a_d[*] lane_b_d[*]}]
set_input_delay {*}$tester -min 5.0 $tester_inputs
set_input_delay {*}$tester -max 10.0 $tester_inputs
set_output_delay {*}$tester -min 0.0 $tester_outputs
set_output_delay {*}$tester -max 5.0 $tester_outputs
