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

# In shift the tester holds the functional inputs still (constants in the shift constraints)
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["scan_out*", "spi_miso", "lane_a_ck", "lane_b_ck", "lane_a_d*", "lane_b_d*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Clock-domain crossings
# CORE_CLK, DCO, MON_CLK and SCK are asynchronous to each other. The held-data proofs are in the
# specification, section Clocks and crossings.

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clock_reset.sck_release_q", "u_core.u_clock_reset.sck_reset_q"]
modes = ["func"]
reason = "asynchronous rst_n into the two CORE_CLK flops of the SCK reset release: both have D at 0 on the first two edges after release, because cs_high comes out of u_cs_sync, which rst_n clears and releases at the same time, so a release near an edge cannot change them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous rst_n into the reset synchronisers of CORE_CLK, DCO and MON_CLK and the clear of u_cs_sync: asserted at once, released after two edges of the own clock"

[[crossing]]
scheme = "reset"
from = ["u_core.u_csr.reset_q"]
modes = ["func"]
reason = "CORE_CLK to DCO and MON_CLK: the CSR reset bits assert the DCO and MON_CLK reset synchronisers at once, which release after two edges of their own clock"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.sck_reset_q"]
modes = ["func"]
reason = "CORE_CLK to SCK: SCK runs only in frames, so the SCK reset is released on CORE_CLK, once after rst_n and only after spi_cs_n has been seen high through u_cs_sync. The release reaches the SCK flops at most about 65 ns after rst_n or spi_cs_n rises (pad, five core edges, clock latency and the 8.695 ns CORE_CLK to SCK bound). This relies on the host keeping SCK idle for that long: chip select high for 50 ns, then half an SCK period before the first rising edge, 75 ns in all"

# Pad inputs
[[crossing]]
scheme = "synchroniser"
from = ["trigger", "spi_cs_n"]
reason = "asynchronous pads into CORE_CLK through sync2: trigger, at least 20 ns high and low, ahead of its edge detector, and chip select for the SCK reset release"

# Gray pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_dac_fifo.g_write_sync[*].u_sync.d", "u_core.u_dac_fifo.g_read_sync[*].u_sync.d",
        "u_core.u_monitor.g_wr_ptr_sync[*].u_sync.d", "u_core.u_monitor.g_rd_ptr_sync[*].u_sync.d"]
reason = "Gray pointers, one sync2 a bit: DAC FIFO write pointer CORE_CLK to DCO and read pointer DCO to CORE_CLK (6 bits), monitor FIFO write pointer MON_CLK to CORE_CLK and read pointer CORE_CLK to MON_CLK (4 bits)"

# Light toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_core.light_toggle"]
reason = "DCO to MON_CLK: the light toggle flips once a shot, on the DCO edge that reads the entry holding sample 0, and holds for a whole shot (512 DCO cycles); a rising-edge and a falling-edge sync2 each take it, and only the first of them to change is used, for the capture record and for the lock-in's shot marker"

# Toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.u_wr_sync.d", "u_core.u_spi_slave.rd_toggle", "u_core.u_spi_slave.ack_toggle",
        "u_core.u_monitor.arm_req_q", "u_core.u_monitor.ack_q"]
reason = "handshake toggles through sync2: SPI write and read requests SCK to CORE_CLK, read acknowledge CORE_CLK to SCK, capture arm CORE_CLK to MON_CLK, capture acknowledge MON_CLK to CORE_CLK"

# Levels
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_dac_fifo.read_alive_q", "u_core.u_dac_fifo.running_q", "u_core.u_dac_fifo.u_underrun_sync.d",
        "u_core.u_monitor.mon_alive_q"]
reason = "levels through sync2 into CORE_CLK: DAC FIFO read-side release, fifo_ready and underrun from DCO, MON side release (mon_ready) from MON_CLK; each holds for at least one 20 ns cycle, more than two core cycles"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_dac_fifo.entry_q", "u_core.u_dac_fifo.entry_first_q"]
reason = "CORE_CLK to DCO: DAC FIFO entries and their sample 0 flags in flops, read on DCO only at a read pointer behind the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_monitor.fifo_mem"]
reason = "MON_CLK to CORE_CLK: monitor FIFO entries in flops, the shot marker's two flag bits among them, read on CORE_CLK only at a read pointer behind the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.rd_addr", "u_core.u_csr.wr_data"]
reason = "SCK to CORE_CLK: the held SPI frame (held_addr, held_data) loads on the edge that flips its request toggle and stays still for at least 24 SCK periods; the core takes it in the cycle of the synchronised toggle's pulse"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.held_rdata"]
reason = "CORE_CLK to SCK: held_rdata loads on the core edge that flips ack_toggle and stays still until the next read request; tx_shift takes it at the 32nd edge only if ack_sck already equals rd_toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_monitor.arm_delay_q"]
reason = "CORE_CLK to MON_CLK: arm_delay_q loads on the core edge that flips arm_req_q and stays still until the acknowledge is back; the MON side reads it only in the cycle after the synchronised arm differs from ack_q"
