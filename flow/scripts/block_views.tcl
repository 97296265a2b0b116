# Block views stage

set stage [expr {[info exists ::env(LAYOUT_VIEWS_STAGE)] ? $::env(LAYOUT_VIEWS_STAGE) : "views"}]
set previous_stage [expr {[info exists ::env(LAYOUT_VIEWS_FROM)] ? $::env(LAYOUT_VIEWS_FROM) : "final"}]
set clock_tree_built [expr {$previous_stage ni {place groute}}]
source flow/scripts/open.tcl

# Write the outline, pins and blockages for the level above
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $stage_folder $level.lef]
}

# Time this session's corner on the extracted wires, or on estimates before
# routing. The constraints come without the driving cells, because a
# driving cell would be counted into every arc of the model, and each corner
# takes a session of its own, since a session with several gives every view
# the slow corner's clock to output.
read_constraints
if {$previous_stage in {detail_route route_repair final eco}} {
  read_extracted_parasitics [file join $stage_folder ${level}_$corner_view.spef]
} else {
  source flow/$level/clock_tree.tcl
  set_wire_rc -clock -layers $clock_wire_layers
  layout_estimate_rules $extraction_rules
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner_view [file join $stage_folder ${level}_$corner_view.lib]
puts "views: $level $corner_view from $previous_stage"
