# Synthesis: Yosys with read_slang, flat, registers keeping their RTL names
yosys -import

set kit $::env(KIT)
set build $::env(BUILD)
set std_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Cell views
read_liberty -lib $std_lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The pads' Verilog declares every pin inout, which SystemVerilog forbids on an output
# variable, so we read a copy with the signal pin turned (made by the Makefile).
read_verilog -lib $build/pad_cells.v

# RTL
# FIR_TAPS sits on dunstable_core, below a top that sets no parameter, so a second top
# module carries the override as a defparam.
set parameters [open $build/parameters.sv w]
puts $parameters "module dunstable_parameters;\n    defparam dunstable.u_core.FIR_TAPS = $::env(FIR_TAPS);\nendmodule"
close $parameters
read_slang -D SYNTHESIS {*}$::env(RTL_FILES) $build/parameters.sv --top dunstable --top dunstable_parameters
hierarchy -top dunstable
setattr -set keep 1 dunstable/t:sg13g2_IOPad*

# Generic synthesis
synth -top dunstable -flatten -run :fine
synth -top dunstable -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers named after their RTL variables
splitnets
yosys rename -wire t:*DFF*
set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $std_lib {*}$dont_use
opt

# Logic
# The area script maps for delay on this kit (see the closing notes), and only the
# standard-cell Liberty is offered, so no pad is used as a buffer.
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $std_lib {*}$dont_use -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Checks and counts
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $std_lib
select -set logic dunstable/t:sg13g2_* dunstable/t:sg13g2_buf_* %d dunstable/t:sg13g2_IOPad* %d
tee -o $build/reports/synth_stat_logic.txt stat -liberty $std_lib @logic

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
