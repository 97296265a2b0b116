# Top clock tree settings

# Route the trunk on M6 and M7 and price the clock wires there
set clock_layers M6-M7
set clock_wire_layers {M6 M7}

# Build the band's tree as the slice's, below its tap
set clock_slew_target 70
set clock_skew_limit 25
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_pattern {^[rw]?clk$}
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Lay the trunk's buffers about every 60 um, and pad the early taps with
# small buffers until every register of both levels sees the latest tap's
# insertion within the tolerance
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_R
set trunk_step 60.0
set band_inset 3.0
set insertion_target 450.0
set tap_tolerance 10.0
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
