# Routed repair stage

set stage route_repair
set previous_stage detail_route
set timing_corners {SS FF}
set clock_tree_built 1
source flow/scripts/open.tcl
source flow/$level/place.tcl
source flow/$level/clock_tree.tcl
source flow/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
layout_estimate_rules $extraction_rules

# Repair slew, setup and hold on the extracted wires at both corners, to the
# same margins as the tree stage, and route the changed nets again
source flow/scripts/margins.tcl
layout_routed_repair $extraction_rules 0 [list -top_routing_layer $top_routing_layer {*}$detail_route_options]
check_placement -verbose

# Mend the markers that are left and count them
set marker_file [file join $stage_folder drc.rpt]
file delete $marker_file
layout_route_finish
layout_route_check $marker_file
set marker_count 0
if {[file exists $marker_file]} {
  set handle [open $marker_file]
  set marker_count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "drc: $marker_count router markers"

# Write the database before the extraction, and report on extracted wires
source flow/scripts/save.tcl
set parasitics extracted
read_constraints
source flow/scripts/timing.tcl
source flow/scripts/clock_report.tcl
