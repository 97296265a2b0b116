# Final stage

set stage final
set previous_stage route_repair
set timing_corners {SS TT FF}
set clock_tree_built 1
source flow/scripts/open.tcl
source flow/$level/place.tcl
source flow/$level/clock_tree.tcl
set_wire_rc -clock -layers $clock_wire_layers
layout_estimate_rules $extraction_rules

# Fill every gap in the rows and join the fillers to the supplies
filler_placement [concat {*}[lmap flavor $cell_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose

# Check the wiring with the fillers in
set marker_file [file join $stage_folder drc.rpt]
file delete $marker_file
layout_route_check $marker_file
set marker_count 0
if {[file exists $marker_file]} {
  set handle [open $marker_file]
  set marker_count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "drc: $marker_count router markers"

# Write the database, its DEF and the netlist before the extraction
source flow/scripts/save.tcl
write_verilog [file join $stage_folder $level.v]

# Extract the wires and report the final timing
set parasitics extracted
read_constraints
source flow/scripts/timing.tcl
source flow/scripts/clock_report.tcl
