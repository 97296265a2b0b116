# Clock tree stage

set stage clock_tree
set previous_stage place
set timing_corners {SS FF}
source flow/scripts/open.tcl
source flow/scripts/macro_clocks.tcl
source flow/$level/place.tcl
source flow/$level/clock_tree.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
layout_estimate_rules $extraction_rules
estimate_parasitics -placement

# Buffer the macros' clock pins and build the tree
set macro_clock_buffers [buffer_macro_clocks $block $macro_clock_pattern $macro_clock_buffer]
puts "macro clocks: [llength $macro_clock_buffers] buffers"
detailed_placement
source flow/$level/tree.tcl
detailed_placement

# Stitch the chains again by clock leaf
source flow/scripts/scan_order.tcl

# Report the tree
report_cts -out_file [file join $stage_folder cts.txt]

# Time the built tree. The port budgets follow the tree through the mean
# register arrival, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
source flow/scripts/margins.tcl

# Repair slew and load, then setup, then hold at both corners. Setup is
# mended by sizing every cell first and then a few cells at a time, since
# buffering all paths at once put in thousands of buffers that sizing alone
# had made needless.
repair_design
layout_spend_slack
foreach setup_options $layout_tree_setup_passes {
  repair_timing -setup {*}$setup_options
}
repair_timing -hold
detailed_placement
check_placement -verbose

# Report against the constraints as given
estimate_parasitics -placement
read_constraints
source flow/scripts/clock_report.tcl
source flow/scripts/timing.tcl
source flow/scripts/save.tcl
