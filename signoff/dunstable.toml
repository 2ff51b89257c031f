# Dunstable-MDL, the whole chip
include = "signoff/dunstable.limits.toml"
design = "design.json"
# A flat 2.2 mm die with 47,000 cells and 87,000 fill cells: every tool gets three times its time-out
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# IO ring supplies, fed at the middle of each supply pad's TopMetal2 ring bar
[power]
sources.IOVDD = [
    ["TopMetal2", 2059.75, 632.0],
    ["TopMetal2", 2059.75, 1042.0],
    ["TopMetal2", 2059.75, 1534.0],
    ["TopMetal2", 654.0, 2059.75],
    ["TopMetal2", 1083.0, 2059.75],
    ["TopMetal2", 1597.0, 2059.75],
    ["TopMetal2", 454.0, 106.25],
    ["TopMetal2", 106.25, 1168.0],
]
sources.IOVSS = [
    ["TopMetal2", 2118.75, 714.0],
    ["TopMetal2", 2118.75, 1206.0],
    ["TopMetal2", 2118.75, 1616.0],
    ["TopMetal2", 740.0, 2118.75],
    ["TopMetal2", 1254.0, 2118.75],
    ["TopMetal2", 1683.0, 2118.75],
    ["TopMetal2", 559.0, 47.25],
    ["TopMetal2", 47.25, 1083.0],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The pads' Liberty views, at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) join the scan chains across clock trees"

# Output pads into their board loads
# The DAC lanes drive 5 pF and MISO and the scan outputs 10 pF, as the constraints set. The
# pads' Liberty limits lie below that (0.66 to 2.63 pF and 1.2 ns of slew at the slow corner),
# while their delay tables reach 30 pF (30 mA) and 10 pF (4 mA), so the outside pins are held
# to the tables' range instead.
[[timing.macro_pin]]
name = ["u_pad_lane_a_ck/pad", "u_pad_lane_a_d_*/pad", "u_pad_lane_b_ck/pad", "u_pad_lane_b_d_*/pad"]
reason = "30 mA lane pads drive the DAC's 5 pF, over their 2.63 pF (slow) and 4.53 pF (typical) limits and the 1.2 ns default slew; their tables reach 30 pF"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "4 mA pads drive one receiver and its trace, 10 pF, over their 0.66 to 1.69 pF limits and the 1.2 ns default slew; their tables reach 10 pF"

# Own port budgets, for what the specification leaves open
[[timing.port]]
name = ["core_clk", "dco", "mon_clk", "spi_sck", "rst_n", "trigger", "spi_cs_n", "spi_mosi", "test_mode", "scan_en",
        "scan_in*", "mon_d*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "shift"]
load_ff = 10000

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
load_ff = 10000

[[timing.port]]
name = ["scan_in*", "rst_n", "trigger", "spi_mosi", "spi_cs_n", "mon_d*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*", "spi_miso", "lane_a_ck", "lane_b_ck", "lane_a_d*", "lane_b_d*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
