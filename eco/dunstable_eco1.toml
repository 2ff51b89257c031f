# Dunstable-MDL after ECO 1, the whole chip: the release 1.2 database with the monitor record
# tied to the light, made by the ECO stages (eco/Makefile) from the patched copy's netlist
include = "signoff/dunstable_eco1.limits.toml"
design = "build/eco1/design.json"
# A flat 2.2 mm die with 47,000 cells and 87,000 fill cells: every tool gets three times its time-out
patience = 3

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/eco1_final.odb"
gds = "build/eco1/eco1_final.gds"

# What the ECO may change on the release database
# Ports, pins, their order, the outline and every placed cell stay as signed off in release 1.2,
# but for the gates that only the replaced cones used, which the ECO sweeps (eco/cones.py). They
# are listed by name below, written by eco/swept.py from the release's DEF and the ECO's.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# 190 cells swept (eco/swept.py)
except = [
    "_38235_", "_38237_", "_38238_", "_38239_", "_38240_", "_38253_",
    "_38254_", "_64360_", "_64361_", "_64363_", "_64364_", "_64365_",
    "_64366_", "_64367_", "_64368_", "_64370_", "_64371_", "_64372_",
    "_64373_", "_64374_", "_64375_", "_64376_", "_64377_", "_64381_",
    "_64382_", "_64383_", "_64384_", "_64385_", "_64386_", "_64387_",
    "_64388_", "_64389_", "_64390_", "_64391_", "_64392_", "_64393_",
    "_64394_", "_64396_", "_64397_", "_64398_", "_64399_", "_64401_",
    "_64402_", "_64403_", "_64405_", "_64407_", "_64409_", "_64410_",
    "_64412_", "_64413_", "_64415_", "_64416_", "_64417_", "_64419_",
    "_64421_", "_64422_", "_64424_", "_64425_", "_64426_", "_64427_",
    "_64428_", "_64429_", "_64430_", "_64431_", "_64432_", "_64433_",
    "_64434_", "_64435_", "_64436_", "_64437_", "_64439_", "_64440_",
    "_64441_", "_64442_", "_64443_", "_64444_", "_64445_", "_64446_",
    "_64447_", "_64448_", "_64449_", "_64450_", "_64451_", "_64452_",
    "_64453_", "_64454_", "_64455_", "_64484_", "_64485_", "_64487_",
    "_64489_", "_64490_", "_64491_", "_64492_", "_64493_", "_64494_",
    "_64495_", "_64496_", "_64497_", "_64498_", "_64499_", "_64500_",
    "_64501_", "_64502_", "_64503_", "_64504_", "_64505_", "_64506_",
    "_64507_", "_64508_", "_64509_", "_64510_", "_64511_", "_64512_",
    "_64513_", "_64514_", "_64515_", "_64516_", "_64517_", "_64518_",
    "_64519_", "_64520_", "_64521_", "_64522_", "_76171_", "_76172_",
    "_76173_", "_76405_", "_76406_", "_76407_", "_76409_", "_76410_",
    "_76411_", "_76412_", "_76413_", "_76417_", "fanout1104", "fanout1105",
    "fanout3384", "hold6182", "hold6183", "hold6184", "hold6186", "hold6187",
    "hold6188", "hold6189", "hold6190", "hold6191", "hold6195", "hold6197",
    "hold6198", "hold6205", "hold6206", "hold6208", "hold6210", "hold6213",
    "hold6227", "hold6230", "hold6233", "hold6235", "hold6237", "hold6251",
    "hold6374", "hold6414", "hold6438", "hold6447", "hold6449", "hold6450",
    "hold6790", "hold6798", "hold6801", "hold6804", "hold6817", "hold6818",
    "load_slew3387", "load_slew3388", "load_slew3390", "load_slew3391", "load_slew3392", "load_slew3393",
    "load_slew3404", "wire3389", "wire3394", "wire3395", "wire3396", "wire3397",
    "wire3398", "wire3399", "wire3402", "wire6501",
]
reason = "the gates swept from the replaced fan-in cones of the changed registers and memory pins drive nothing once the ECO's cones stand in their place"

# The ECO's own targets, set from the patch's synthesis before the first ECO run (build/eco1/1_synth.v
# against the release's netlist): 57 new registers, and 490 gates in the fan-in cones of the new and
# changed registers and of the monitor memory's port A, where the release's netlist has 139.
# Added: the 547 cells of those cones, and room for the clock leaf buffers, the setup and hold
# repairs of the touched paths and the antenna diodes of their new wires.
[[goal]]
figure = "cells_added"
max = 1000
# Removed: at most the 139 gates of the replaced cones, with room for the repair's own swaps.
[[goal]]
figure = "cells_removed"
max = 250
# Resized: only the repair of touched paths sizes cells.
[[goal]]
figure = "cells_resized"
max = 200
# Moved: no cell of the release moves.
[[goal]]
figure = "cells_moved"
max = 0
# Rerouted: the nets of the new and swept cells, their clock leaves and the scan stitch, about
# 1,300, with room for the router's neighbours.
[[goal]]
figure = "nets_rerouted"
max = 3000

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
sdc = ["constraints/func.sdc", "eco/crossings.sdc"]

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

# Light toggle (ECO 1)
[[crossing]]
scheme = "synchroniser"
from = ["u_core.light_toggle"]
reason = "DCO to MON_CLK: the light toggle flips once a shot, on the DCO edge that reads the entry holding sample 0, and holds for a whole shot (512 DCO cycles); a rising-edge and a falling-edge sync2 each take it, and only the first of them to change is used"

# Toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.u_wr_sync.d", "u_core.u_spi_slave.rd_toggle", "u_core.u_spi_slave.ack_toggle",
        "u_core.u_monitor.marker_toggle_q", "u_core.u_monitor.arm_req_q", "u_core.u_monitor.ack_q"]
reason = "handshake toggles through sync2: SPI write and read requests SCK to CORE_CLK, read acknowledge CORE_CLK to SCK, shot marker and capture arm CORE_CLK to MON_CLK, capture acknowledge MON_CLK to CORE_CLK"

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
reason = "MON_CLK to CORE_CLK: monitor FIFO entries in flops, read on CORE_CLK only at a read pointer behind the synchronised Gray write pointer"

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
