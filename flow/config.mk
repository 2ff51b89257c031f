# Dunstable-MDL flow settings, by stage

DESIGN       = dunstable
KIT          = $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS     ?= 4

# Sources
# design.json lists the RTL. STUB=1 takes the bring-up core under build/flow/stub instead.
STUB        ?= 0
FIR_TAPS    ?= 6

# Synthesis
CLOCK_PERIOD_PS = 8695
DONT_USE     = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
               sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
               sg13g2_dllrq_1 sg13g2_IOPad*

# Floorplan
# Utilization counts cells and macros over the core less the keep-out. The core is drawn
# for the synthesized area, the scan swap and the growth that the tree, the repairs, the
# hold buffers and the antenna diodes bring, so that the routed chip lands on the target.
# The third pass grew 27% to the routed chip (1,922 hold buffers); with the smaller hold
# margins the global-route trial of this pass stood at 25% (52.29% at global route).
UTILIZATION   = 0.52
GROWTH        = 1.25
# Release 1.5 keeps release 1.2's core, which that formula gave for the release RTL, so that the
# keep-out, the macros, the grid and the pads stand where the integration notes place them.
CORE_SIDE     = 1689.66
KEEPOUT_RATIO = 0.2
MACRO_HALO    = 40
EDGE_STRIP    = 60
PAD_GAP       = 2
RING_SPACE    = 45
# Each lane and ADC data pad gets a fence at the core edge for its registers and gate.
# The lane clock's fence is the fullest: two scan flops (18.24 um each), the XNOR, the
# pad driver and two scan buffers take 50 um of the 115 um in four rows of 28.8 um.
PORT_FENCE_WIDTH = 28.8
PORT_FENCE_ROWS  = 4
PAD_DRIVER       = sg13g2_buf_8

# Scan
SCAN_CHAINS   = 4
SCAN_FLOP     = sg13g2_sdfrbp_1
LOCKUP_LATCH  = sg13g2_dllrq_1

# Placement
PLACE_DENSITY = 0.60
# Every repair after synthesis leaves out the weakest buffer. With it, fanout repair grew
# trees of sg13g2_buf_1 on the monitor FIFO read select whose long nets broke the slew
# and capacitance limits and set the worst setup path at slow (third pass).
REPAIR_DONT_USE = sg13g2_buf_1
SIGNAL_LAYERS = Metal2-Metal5

# Checks
# Each lane's data pads must switch within this many ns of its clock pad, at slow and fast.
PAD_SPREAD_NS = 0.6

# Clock tree
# Liberty's default fanout of 8 binds the tree, so clusters stop at 8 sinks.
CTS_ROOT_BUFFER      = sg13g2_buf_16
CTS_BUFFERS          = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE     = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUFFER_DISTANCE  = 100
# Leaf cluster buffer. Left to itself the builder took sg13g2_buf_16 for every one of the 787
# leaves (35,698 um2), which put the routed utilization over the band. An sg13g2_buf_8 drives a
# cluster of eight sinks within 60 um well inside the slew limit.
CTS_LEAF_BUFFER     ?= sg13g2_buf_8
# SRAM and clock-gate branches are brought to the registers' arrival by chains of this
# buffer, one for about each step of delay at the slow corner.
CTS_BALANCE_BUFFER   = sg13g2_buf_2
CTS_BALANCE_STEP     = 0.1
# SRAM ports are clocked this much before the registers that take their read data, as the
# tree step estimates it. The estimate is coarse: a balance buffer added 0.07 to 0.14 ns once
# routed (slow), against the 0.1 ns step, so the setting moves the SRAM clocks in steps of
# about 0.12 ns. At 0.8 they came out 0.6 to 0.8 ns ahead of the registers' median and CORE_CLK
# skew read 0.979 ns against 0.6. At 0.3 the monitor memory's read clock takes 8 buffers on
# this tree, where the trial that missed its read setup by 44 ps had 9.
CTS_SRAM_EARLY       = 0.3
# Lane spines: a tap buffer for each register or each pair of registers standing within
# LANE_PAIR_UM of each other. Pairs up to 300 um apart keep each lane on one trunk of seven
# taps: a second trunk, needed past eight taps, took 45 ps of common-path credit from the
# far bits at slow. A pair wider than LANE_WIDE_PAIR_UM gets the stronger tap, since its
# registers arrived 45 ps after the others (fourth pass, lane B). The lane clock's toggle
# register and its copy take LANE_CLOCK_TAP_BUFFER and then LANE_LAUNCH_BUFFERS balance
# buffers, which set where the clock pad falls between the data pads' edges. On the
# routed trials at slow, one buffer behind an sg13g2_buf_8 tap left the clock 35 to 46 ps
# late of the window's centre, none behind an sg13g2_buf_2 tap 30 ps early, and none behind
# an sg13g2_buf_1 tap within 10 ps. A tap further than LANE_FAR_TAP_UM from the trunk also
# takes the stronger cell: the far bits of lane B arrived 45 ps after the middle ones.
LANE_TAP_BUFFER       = sg13g2_buf_8
LANE_WIDE_TAP_BUFFER  = sg13g2_buf_16
LANE_WIDE_PAIR_UM     = 150
LANE_FAR_TAP_UM       = 500
LANE_CLOCK_TAP_BUFFER = sg13g2_buf_1
LANE_PAIR_UM          = 300
LANE_LAUNCH_BUFFERS   = 0
# A register that the builder leaves on a trunk net gets a leaf buffer of this type
CTS_TRUNK_SINK_BUFFER = sg13g2_buf_4
# Insertion delay from the pad and skew, as clock:latency_ns:skew_ns ("-" for no latency limit)
CLOCK_LIMITS = CORE_CLK:3.5:0.6 DCO:3.5:0.5 MON_CLK:3.5:0.5 SCK:-:0.5

# Repair after the tree, at slow and fast
SETUP_MARGIN = 0.05
HOLD_MARGIN  = 0.05
TEST_MODE_BUFFER = sg13g2_buf_8
# Percent under the Liberty slew and capacitance limits for repair_design, for the
# routed wires that come out longer than their estimate
SLEW_MARGIN  = 10
CAP_MARGIN   = 10
# Longest unbuffered net for repair_design after the tree, for the slew of the longest
# nets. At 300 um it took 1,925 buffers, most of them on strong drivers.
MAX_WIRE_UM  = 800

# Routing
# Tracks on the cells' own grid (0.48 um sites, 0.42 um between Metal1 tracks), and
# global-route adjustments that keep Metal2 clear for pin access.
TRACK_PITCH_X   = 0.48
TRACK_PITCH_Y   = 0.42
GRT_ADJUSTMENTS = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15
ANTENNA_CELL    = sg13g2_antennanp
# A gate that the diodes leave in violation gets this buffer in front (eco_antenna.tcl)
ANTENNA_GATE_BUFFER = sg13g2_buf_8
ANTENNA_MARGIN  = 20
# Rounds of antenna repair and rerouting after detailed routing
ANTENNA_ROUNDS  = 3
# Hold is repaired on the placement estimate at global route (see global_route.tcl). At
# 0.15 ns the margin itself made the work: 1,426 endpoints sat under it against a handful
# that missed, and 1,329 buffers went in (third pass). The ECO on extracted wiring mends
# what a small margin leaves.
GRT_HOLD_MARGIN = 0.05
# Hold in scan shift, repaired once after the tree with the shift constraints loaded. At
# 0.1 ns it took 624 buffers for 576 endpoints under the margin, against about 30 that
# missed (global-route trial of this pass).
SHIFT_HOLD_MARGIN = 0.02
# ADC data
# One delay cell between each mon_d pad and its two capture registers (about 0.7 ns at slow)
ADC_DELAY_CELL = sg13g2_dlygate4sd3_1

# Spares
# Eight groups of gates and a scan flop, with tied inputs and open outputs, for metal-only
# fixes: five CORE_CLK groups on a k-means split of its registers and one each for DCO,
# MON_CLK and SCK. The DCO group and its tie nets keep this far from the DCO tree and the
# lane spines.
SPARE_GROUPS = core1 core2 core3 core4 core5 dco mon spi
SPARE_CLOCK_CLEARANCE_UM = 60
SPARE_CELLS = sg13g2_sdfrbp_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_nand2_1 sg13g2_nor2_1 \
              sg13g2_buf_1 sg13g2_inv_1 sg13g2_inv_1

# Timing ECO on the routed database, on extracted wiring
# The flow's extraction now reads as the sign-off's does (rc.tcl: the kit's cut resistances,
# the corner's capacitance scale, the sign-off's cell views), where before it read paths
# through long nets 0.3 to 0.6 ns better and the fourth pass held a 0.3 ns margin for that.
ECO_SETUP_MARGIN = 0.05
# The ECO times the nets it adds on an estimate until they are routed: memory inputs read
# +0.031 and +0.032 ns of hold in the ECO and -0.011 and -0.131 ns once routed (fifth pass)
ECO_HOLD_MARGIN  = 0.08
ECO_HOLD_SWAP    = sg13g2_buf_1
# The last pass mends scan-shift hold on the extracted wiring with the shift constraints. The
# first pass's layout missed it by 0.039 ns at slow on three endpoints, and six stood under
# 0.06 ns, so the margin costs a handful of cells.
SHIFT_ECO_HOLD_MARGIN = 0.06
# A driver whose routed net reaches this slew at slow, and a memory output that reaches
# further than a buffer step (CTS_BUFFER_DISTANCE), gets this buffer beside it
ECO_MAX_SLEW_NS  = 1.5
# The same for a driver on a path that misses setup at slow
ECO_PATH_SLEW_NS = 0.8
ECO_DRIVE_BUFFER = sg13g2_buf_8
# A memory input over this slew at slow (its limit is 0.595 ns) gets the buffer beside it
ECO_MEMORY_SLEW_NS = 0.45
# Lane trim: measuring sessions run side by side, one thread each, and rounds of measuring,
# resizing and routing, lane A and lane B in turn (lane_trim_run.sh). The routing moved a
# round's result by up to 7 ps from its prediction on the release database and 12 ps on a
# trial (fifth pass); each round starts from what was routed, and a round that loses is dropped.
TRIM_JOBS       = 12
TRIM_ROUNDS     = 4
# Lane wire: lane B's clock tap, a buf_1 beside the toggle register, moved out along the trunk
# to x = 800 um as a buf_8. The pads' rise and fall lie 0.09 ns apart at slow and 0.26 at
# typical, so the lane's centre moves between corners; cell delay scales with the corner while
# wire delay follows only the capacitance scale. The move adds about 27 ps of wire to the clock
# at every corner and takes 21 ps of cell delay off it at slow, 9 at typical. On the release 1.1
# database x = 900, 850, 800, 750 and 700 um moved lane B's clock by -17.5, -9.7, -1.9, +5.5
# and +13.1 ps at slow and by -4.9, +1.0, +7.0, +12.6 and +18.3 ps at typical (sixth pass).
LANE_WIRE       = lane_b_spine_tap_3 sg13g2_buf_8 800 1908.9
# The router runs on eight threads pinned to these cores, every other stage on THREADS.
ROUTE_THREADS   = 8
ROUTE_CPUS      = 7-14
# Plain fill cells only: the decap cells break the kit's rule M1.b.
FILL_CELLS      = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
