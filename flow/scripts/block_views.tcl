# Block views stage

set stage views
set previous_stage [expr {[info exists ::env(LAYOUT_VIEWS_FROM)] ? $::env(LAYOUT_VIEWS_FROM) : "place"}]
source flow/scripts/open.tcl

# Write the outline, pins and blockages for the level above
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $stage_folder $level.lef]
}

# Write this session's corner with ideal drivers at the pins, because a
# driving cell would be counted into every arc of the model. Each corner
# takes a session of its own, since a session with several gives every view
# the slow corner's clock to output.
estimate_parasitics -placement
set_drive 0 [all_inputs]
write_timing_model -library_name ${level}_$corner_view [file join $stage_folder ${level}_$corner_view.lib]
