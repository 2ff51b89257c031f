# ECO 1 crossing from DCO into MON_CLK
# The light toggle leaves a DCO register and enters the MON_CLK synchronisers, rising and
# falling. Like the release's crossings it gets no hold relation and a bound of one core
# period, so that the wire across the chip stays well inside the 10 ns half-cycle that
# the falling synchroniser samples in.
# Crossing bound between asynchronous clocks (see above)
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks DCO] -to [get_clocks MON_CLK]
# Crossing: no hold relation between asynchronous clocks (see above)
set_false_path -hold -from [get_clocks DCO] -to [get_clocks MON_CLK]
