# Dunstable-MDL: settings shared by every mode

source /opt/signoff/sdc.tcl

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set lane_a_data [get_ports {lane_a_d[*]}]
set lane_b_data [get_ports {lane_b_d[*]}]
set lane_ports [get_ports {lane_a_ck lane_b_ck lane_a_d[*] lane_b_d[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Board drivers
# Every input, clocks too, is driven from the board with the edge of a strong buffer.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# Board loads
# The DAC lanes drive 5 pF each, as the specification's interface section states.
set_load 5.0 $lane_ports

# MISO and the scan outputs see one receiver pin of about 5 pF plus about 5 pF of
# trace and connector, so we budget 10 pF on each.
set_load 10.0 [get_ports spi_miso]
set_load 10.0 $scan_outputs
