# Placement stage

set stage place
set previous_stage grid
source flow/scripts/open.tcl
source flow/$level/place.tcl
set_routing_layers -signal $signal_layers

# Place the level's own interface repeaters, where it has any. They stay
# where they stand through global placement and are legalized with the rest.
set interface_repeaters {}
if {[file exists flow/$level/repeaters.tcl]} {
  source flow/$level/repeaters.tcl
}

# Place once for the scan order
global_placement -timing_driven -density $placement_density

# Stitch the chains and place again around the new nets
source flow/scripts/scan_stitch.tcl
global_placement -incremental -timing_driven -density $placement_density

# Put a buffer at every port, so that no port meets logic directly, and
# mend slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Drop the part-density blockages before legalizing. The legalizer would
# clear them of every cell, and global placement has already kept to them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst $interface_repeaters {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

source flow/scripts/timing.tcl
source flow/scripts/save.tcl
