# Block views stage
#
# Writes a level's abstract and the timing view of one corner and one mode.
# Settings from the environment:
#   LAYOUT_VIEWS_STAGE       folder of the views (views)
#   LAYOUT_VIEWS_FROM        stage whose database is read (final)
#   LAYOUT_VIEWS_MODE        func or shift; a shift view gets the suffix _shift
#   LAYOUT_VIEWS_PARASITICS  sign-off's extraction of this corner; without it
#                            the routed wires are extracted here
#   LAYOUT_VIEWS_ABSTRACT    1 to write the abstract in this session; by
#                            default the slow corner's session writes it
#   LAYOUT_VIEWS_CASE        1 to keep the constraints' case analysis on the
#                            scan enable, which the stages otherwise free
#   LAYOUT_VIEWS_TIMER       signoff to time the inputs of a gate one by one,
#                            as the sign-off timer does

set stage [expr {[info exists ::env(LAYOUT_VIEWS_STAGE)] ? $::env(LAYOUT_VIEWS_STAGE) : "views"}]
set previous_stage [expr {[info exists ::env(LAYOUT_VIEWS_FROM)] ? $::env(LAYOUT_VIEWS_FROM) : "final"}]
set view_mode [expr {[info exists ::env(LAYOUT_VIEWS_MODE)] ? $::env(LAYOUT_VIEWS_MODE) : "func"}]
set clock_tree_built [expr {$previous_stage ni {place groute}}]
source flow/scripts/open.tcl

if {$view_mode ni {func shift}} {
  error "views: unknown mode $view_mode"
}
set view_name ${level}_$corner_view[expr {$view_mode eq "shift" ? "_shift" : ""}]

# Write the outline, pins and blockages for the level above
set write_abstract [expr {[info exists ::env(LAYOUT_VIEWS_ABSTRACT)] ? $::env(LAYOUT_VIEWS_ABSTRACT) : ($corner eq "SS")}]
if {$write_abstract} {
  write_abstract_lef -bloat_occupied_layers [file join $stage_folder $level.lef]
}

# Time this session's corner on the extracted wires, or on estimates before
# routing. The constraints come without the driving cells, because a
# driving cell would be counted into every arc of the model, and each corner
# takes a session of its own, since a session with several gives every view
# the slow corner's clock to output.
if {[info exists ::env(LAYOUT_VIEWS_CASE)] && $::env(LAYOUT_VIEWS_CASE)} {
  foreach constraint_file $constraint_files {
    read_sdc $constraint_file
  }
  puts "views: the constraints' case analysis stands"
} else {
  read_constraints
}
if {[info exists ::env(LAYOUT_VIEWS_PARASITICS)]} {
  if {![file exists $::env(LAYOUT_VIEWS_PARASITICS)]} {
    error "views: missing parasitics $::env(LAYOUT_VIEWS_PARASITICS)"
  }
  read_spef $::env(LAYOUT_VIEWS_PARASITICS)
  puts "views: parasitics from $::env(LAYOUT_VIEWS_PARASITICS)"
} elseif {$previous_stage in {detail_route route_repair final eco}} {
  read_extracted_parasitics [file join $stage_folder ${level}_$corner_view.spef]
} else {
  source flow/$level/clock_tree.tcl
  set_wire_rc -clock -layers $clock_wire_layers
  layout_estimate_rules $extraction_rules
  estimate_parasitics -placement
}
if {[info exists ::env(LAYOUT_VIEWS_TIMER)] && $::env(LAYOUT_VIEWS_TIMER) eq "signoff"} {
  if {[info commands layout_signoff_timer] eq ""} {
    error "views: the hooks give no sign-off timer model"
  }
  layout_signoff_timer
  puts "views: the sign-off timer's input model"
}
write_timing_model -library_name $view_name [file join $stage_folder $view_name.lib]
puts "views: $level $corner_view $view_mode from $previous_stage"
