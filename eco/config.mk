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
ECO_HOLD_ROUNDS = 4
