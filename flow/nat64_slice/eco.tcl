# Slice ECO settings

# Mend hold to 5 ps past the constraints, since sign-off extracts again
# (the slice read 1.7 ps less there than on the ECO's own extraction at
# 3 ps), and keep 10 ps of setup where a change slows a path
set eco_hold_margin 5.0
set eco_setup_margin 10.0
set eco_rounds 3

# Delay cells from the least delay up, without SLVT
set eco_delay_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}

# Seek a fill gap for a delay cell this far from its load, in um. Beyond
# that the wires to it would break the slew limit, and the registers of
# the path change Vt instead.
set eco_reach 10.0
