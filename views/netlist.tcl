# Netlists of the routed chip: with scan chains, and with supplies for LVS
read_db $::env(VIEWS_DB)
write_verilog $::env(VIEWS_OUT)/dunstable.v
write_verilog -include_pwr_gnd $::env(VIEWS_OUT)/dunstable_lvs.v
