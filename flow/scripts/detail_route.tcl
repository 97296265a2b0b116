# Detailed route stage

set stage detail_route
set previous_stage global_route
set timing_corners {SS FF}
set clock_tree_built 1
source flow/scripts/open.tcl
source flow/$level/place.tcl
source flow/$level/clock_tree.tcl
source flow/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
layout_estimate_rules $extraction_rules

# Start only from global routes without overflow
set overflow_file [file join $build_folder global_route overflow.txt]
if {[file exists $overflow_file]} {
  error "global route left overflow, as $overflow_file says"
}

# Route on the tracks
set marker_file [file join $stage_folder drc.rpt]
detailed_route -output_drc $marker_file -top_routing_layer $top_routing_layer -verbose 1 {*}$detail_route_options

# Check the antenna rules, and repair and route again where they fail
set antenna_file [file join $stage_folder antenna.rpt]
set antenna_count [check_antennas -report_file $antenna_file]
if {$antenna_count > 0} {
  repair_antennas
  detailed_route -output_drc $marker_file -top_routing_layer $top_routing_layer -verbose 1 {*}$detail_route_options
  set antenna_count [check_antennas -report_file $antenna_file]
}
puts "antenna: $antenna_count nets over the rules"

# Count the markers that the router left
set marker_count 0
if {[file exists $marker_file]} {
  set handle [open $marker_file]
  set marker_count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "drc: $marker_count router markers"

# Write the database before the extraction, which drops the router's patches.
# Time the route even where it left markers, since the routed repair mends
# them.
source flow/scripts/save.tcl
set parasitics extracted
set extraction_options -allow_connection_faults
read_constraints
source flow/scripts/timing.tcl
source flow/scripts/clock_report.tcl
