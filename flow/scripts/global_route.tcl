# Global route stage

set stage global_route
set previous_stage clock_tree
set timing_corners {SS FF}
set clock_tree_built 1
source flow/scripts/open.tcl
source flow/$level/place.tcl
source flow/$level/clock_tree.tcl
source flow/$level/groute.tcl
source flow/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
layout_estimate_rules $extraction_rules

# Route on the gcell grid and keep the congestion map
set congestion_file [file join $stage_folder congestion.rpt]
global_route -congestion_report_file $congestion_file -allow_congestion -verbose {*}$global_route_options

# Repair on the routes' parasitics and route the changed nets again. The
# tree stage has repaired the placement, so only the misses that the routes
# bring are mended here.
estimate_parasitics -global_routing
read_constraints
source flow/scripts/margins.tcl
global_route -start_incremental
repair_design
repair_timing -setup {*}$layout_route_setup_options
repair_timing -hold {*}$layout_route_hold_options
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route every net once more to judge the routes: a route that cannot end
# without overflow stops the stage's successor, and its congestion map stays
set overflow_file [file join $stage_folder overflow.txt]
file delete $overflow_file $congestion_file
if {[catch {global_route -congestion_report_file $congestion_file -verbose {*}$global_route_options} message]} {
  global_route -congestion_report_file $congestion_file -allow_congestion -verbose {*}$global_route_options
  set handle [open $overflow_file w]
  puts $handle $message
  close $handle
  puts "overflow: $message"
} else {
  puts "overflow: none"
}

# Report against the constraints as given
set parasitics -global_routing
estimate_parasitics $parasitics
read_constraints
source flow/scripts/channels.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/timing.tcl
source flow/scripts/save.tcl
