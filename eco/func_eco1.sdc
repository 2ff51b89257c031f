# ECO 1: the light toggle from DCO into MON_CLK
# The toggle flips once a shot and holds for 512 DCO cycles, and a rising-edge and a
# falling-edge sync2 in the south take it. Like the other crossings it is bounded by one
# core period, which keeps its wire from the east side well inside the MON_CLK half cycle,
# and it has no hold relation.
# Light toggle crossing into MON_CLK: bounded, no hold relation (see above)
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks DCO] -to [get_clocks MON_CLK]
# Light toggle crossing into MON_CLK: no hold relation between asynchronous clocks (see above)
set_false_path -hold -from [get_clocks DCO] -to [get_clocks MON_CLK]
