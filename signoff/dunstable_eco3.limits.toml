# Dunstable-MDL after ECO 3, the whole chip: the same limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the 32,000-cell estimate, as a ceiling

[limits]
ir_drop_pct = 3.0              # per rail, under the sustained workload

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on TopMetal1 and TopMetal2, Metal5 over the SRAMs

[decks]
density = true                 # a filled chip

# Setup and hold at slow (1.08 V, 125 C) with OCV, hold also at fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "CORE_CLK"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "DCO"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# The forwarded lane clocks time no register in the chip. Their one check is the
# same-edge spread between each lane's data pads and its clock pad, which leave on one
# DCO edge, so that edge's jitter is common to both and the window stays the stated
# +-0.6 ns less 50 ps on each side. The 3% on 20 ns applies to the DCO registers that
# launch them, and to the DAC's capture in the interface data sheet.
[[timing.clock]]
name = ["LANE_A_CK", "LANE_B_CK"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.05]

[[timing.clock]]
name = "MON_CLK"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "SCK"
modes = ["func"]
period_ns = 50.0               # up to 20 MHz
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz from the CORE_CLK pad
uncertainty_ns = [0.05, 1.2]

# DAC lanes: data pads switch within 0.6 ns of the lane clock pad
[[timing.port]]
name = ["lane_a_d*", "lane_b_d*"]
modes = ["func"]
output_ns = [0.6, -0.6]
against = "pin"
load_ff = 5000

[[timing.port]]
name = ["lane_a_ck", "lane_b_ck", "lane_a_d*", "lane_b_d*"]
modes = ["func", "shift"]
load_ff = 5000

# Monitor ADC: valid from 2.5 ns before to 2.5 ns after each MON_CLK edge at the pads
[[timing.port]]
name = ["mon_d*"]
modes = ["func"]
input_ns = [2.5, 7.5]
both_edges = true
against = "pin"

# SPI mode 0, launched on the falling SCK edge
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]
against = "pin"

# Sustained workload: the DAC's full 100 MS/s with no late sample
[[goal]]
figure = "bench_drive_msps"
min = 100.0

# Outline: the die is pad-limited by the east side's 22 pads (22 x 80 um, 2 um filler
# between pads, 180 um corners), 2,166 um square. The 52% core (about 1,650 um with the
# southwest keep-out) fits inside the ring.
[[goal]]
figure = "die_area_um2"
max = 4691556.0
