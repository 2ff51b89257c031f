# ECO 1 settings, by stage
# The release's own settings (cells, layers, margins) come from flow/config.mk.

ECO_THREADS = 4
ECO_START       = $(ROOT)/build/flow/6_final.odb
RELEASE_NETLIST = $(ROOT)/build/flow/1_synth.v
ECO_NETLIST     = $(ROOT)/build/eco1/1_synth.v

# Placement
# Liberty's default fanout limit, which the clock leaves and the reused nets stay under
ECO_FANOUT_LIMIT     = 8
ECO_MAX_DISPLACEMENT = 300
# A new register further than a leaf cluster (CTS_CLUSTER_DIAMETER) from every register
# of its clock tree and edge is placed beside the nearest of them
ECO_CLOCK_REACH_UM   = 60

# Clock
# Nearest neighbours of the same tree and edge whose leaves are tried before a leaf buffer
ECO_CLOCK_CANDIDATES = 20

# Repair: the release's ECO margins (flow/config.mk), ECO_HOLD_MARGIN being the memory
# pins' margin, and SHIFT_HOLD_MARGIN in scan shift
# Rounds of hold repair, each judged on parasitics read again
ECO_HOLD_ROUNDS = 6
# Delay cell for hold, and the setup slack that an endpoint must keep to take one (a
# cell gives up to 0.65 ns at slow)
ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
ECO_HOLD_SETUP_ROOM = 0.7

# Sizing on the routed wiring: drivers on failing setup paths whose output slew at slow is
# over this take the next size of their function, in rounds
SIZE_SLEW_NS = 0.4
SIZE_ROUNDS = 4
# Hold on the routed wiring: endpoints under this slack take a delay cell
SIZE_HOLD_MARGIN = 0.01

# Fix round on the routed and extracted wiring: hold is mended only where it misses by
# less than this margin, since the release's own paths stand as close as +0.078 ns at fast
ECO_FIX_HOLD_MARGIN = 0.02

# Final: the routed stage that takes the metal fill, after the fix round
FINAL_FROM = eco1_8_route
