# Session slice, functional mode, revision B0

# Revision A0 constraints
source [file join [file dirname [info script]] nat64_slice.func.sdc]

# B0 margins
# Raise the hold uncertainty for the later clock-jitter and aging guidance,
# and tighten the data slew limit. Setup uncertainty and clock slew stay.
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_max_transition 90 [current_design]
