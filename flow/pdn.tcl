# Power grid: TopMetal1 and TopMetal2 over the core, Metal5 over the SRAMs, pad ring supplies
source $::env(FLOW)/load.tcl
load_stage 2_4_scan_swap

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the core ring and the ring from the supply pads
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
# The rings are 10 um wide and run the length of each side, so the kit's wide-line rule on TopMetal2
# (TM2.bR, SG13G2 layout rules, section 5.25: 5.0 um beside a line wider than 5.0 um over a parallel
# run of more than 50 um) sets the space between VDD and VSS; TopMetal1 takes the same space.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 10.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 15.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD)/2_5_pdn.odb
