# Placement stage

set stage place
set previous_stage grid
source flow/scripts/open.tcl
source flow/$level/place.tcl
set_routing_layers -signal $signal_layers

# Place once for the scan order
global_placement -timing_driven -density $placement_density

# Stitch the chains and place again around the new nets
source flow/scripts/scan_stitch.tcl
global_placement -incremental -timing_driven -density $placement_density

# Mend slew, load and fanout
estimate_parasitics -placement
repair_design

# Drop the part-density blockages before legalizing. The legalizer would
# clear them of every cell, and global placement has already kept to them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
check_placement -verbose

source flow/scripts/timing.tcl
source flow/scripts/save.tcl
