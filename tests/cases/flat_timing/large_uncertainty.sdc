# Setup and hold uncertainty far beyond the specification's, which the flat
# timing check must report as setup and hold misses
set_clock_uncertainty -setup 600 [get_clocks core_clk]
set_clock_uncertainty -hold 600 [get_clocks core_clk]
