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
# The band's tap drives the root wire of the band's tree, which the tree
# builder lays out as if its root were ideal: with BUFx12f the routed wire
# of 214 um gave 90.0 ps at its farthest branch (runs/release_5)
set band_tap_buffer BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_R
set trunk_step 60.0
set band_inset 3.0
set insertion_target 450.0
set tap_tolerance 10.0

# Repair hold at the registers behind the inputs to 30 ps of uncertainty.
# The flat timing of both levels times the inputs against the mean arrival
# of all registers, the slices' among them, which fell 17 ps at FF ahead of
# the top's own mean, and B0 asks 10 ps.
set input_hold_uncertainty 30

set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}

# Repair the reset pins' hold as the shift mode times them. In test mode the
# tester drives each pin with a minimum delay of 0, so its path into the
# synchronizer's first stage needs hold padding that the functional
# constraints, which drop the check, would never ask for. Test mode is freed
# as well, because the synchronizers then pass each pin straight on to the
# registers' reset logic, a path that the functional constraints switch off.
proc add_shift_hold_checks {} {
  global core_outside fabric_outside
  unset_case_analysis [get_ports test_mode]
  unset_path_exceptions -hold -from [get_ports {core_rst_n fabric_rst_n}]
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports core_rst_n]
  set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]
  puts "repair margins: reset pins' hold checked as in the shift mode, test mode free"
}
