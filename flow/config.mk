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
# Utilization counts cells and macros over the core less the keep-out. The tree and
# timing repair add about 15% to the placed cell area, so the core is drawn for the
# synthesized area, the scan swap and that growth together.
UTILIZATION   = 0.52
GROWTH        = 1.15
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
SIGNAL_LAYERS = Metal2-Metal5

# Checks
# Each lane's data pads must switch within this many ns of its clock pad, at slow and fast.
PAD_SPREAD_NS = 0.6
