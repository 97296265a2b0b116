# Slice clock tree settings

# Route the tree on M5 and M6 and price its wires there
set clock_layers M5-M6
set clock_wire_layers {M6 M5}

# Aim below the clock-net slew limit of 90 ps, and bound the skew, so that
# the tree builder spends no skew on timing
set clock_slew_target 70
set clock_skew_limit 25
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Kit macros clock on these pins, each through a buffer of its own
set macro_clock_pattern {^[rw]?clk$}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
