# Slice pins

# Keep the signal pins on M4 alone. A slice mirrored about the x axis at the
# top puts M4 pins back on tracks, but no placement does that for M4 and M6
# at once.
set pin_layers M4

# Put the clock at the south end of the west edge, beside the age macro
place_pin -pin_name core_clk -layer M4 -location {0 2.0} -force_to_die_boundary

# Put every other signal on the west edge above the age macro, whose body
# would stand between the pins and the logic
set pin_floor [expr {ceil($age_top + $macro_halo)}]
place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance 1.0 \
  -exclude top:* -exclude bottom:* -exclude right:* -exclude [format "left:0-%.0f" $pin_floor]
