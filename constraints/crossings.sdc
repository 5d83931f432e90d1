# Core and APB clock crossings

# Take the bound from the core period, as in the functional constraints
set crossing_bound 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set crossing_bound $::env(CORE_PERIOD_PS)
}

# Every path from pclk to clk ends at the first stage of a two-flop
# synchronizer (the command request) or at a core register that loads the held
# command data once the synchronized request is seen. Bound them to one core
# period so that the data settles well before the request is seen.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from pclk to clk, since the two clocks have no fixed phase
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Every path from clk to pclk ends at the first stage of a two-flop
# synchronizer (the command acknowledge and the core reset state) or at an APB
# register that loads the held options-read result under the synchronized
# acknowledge. Bound them as the other direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from clk to pclk, since the two clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
