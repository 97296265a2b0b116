# Clock entry far outside the specification: a slow edge at the clock pin and
# a long path to it, which the clock tree check must report as slew and
# insertion delay misses

# Slow edge
set_driving_cell -lib_cell INVx1_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 40 [get_nets -of_objects [get_ports core_clk]]

# Late arrival
set_clock_latency -source 700 [get_clocks core_clk]
