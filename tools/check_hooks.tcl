# Check hooks

# Time the inputs of a gate one by one, as the sign-off timer does. The
# router's timer by default times inputs that carry one signal as switching
# together, which the cell libraries do not characterize, and in the flat
# engine that added 16 to 21 ps to each table gate of a slice path that the
# slice's own sign-off times at +60.5 ps.
proc check_timer_model {} {
  set_joint_inputs 0
}
