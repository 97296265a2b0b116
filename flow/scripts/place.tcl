# Placement stage

set stage place
set previous_stage grid
source flow/scripts/open.tcl
source flow/$level/place.tcl
set_routing_layers -signal $signal_layers

# Lengthen the M2 of the supply's via1 arrays to 10 nm past their outer cuts
# (M2 runs horizontally). The rail vias end it exactly 5 nm past them,
# which the deck takes as no end cap, so a nearby V1 of a cell pin or of the
# router would need 30 nm to those cuts corner to corner (V1.S.3) instead of
# 27. Widening the via itself, not adding wires, keeps the router and the
# checks on one geometry.
set end_cap [expr {round(0.010 * $database_units)}]
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set via_params [$via getViaParams]
  if {[[$via_params getCutLayer] getName] ne "V1" || [$via_params getXTopEnclosure] >= $end_cap} {
    continue
  }
  $via_params setXTopEnclosure $end_cap
  $via setViaParams $via_params
  puts "via caps: [$via getName] M2 reaches [expr {$end_cap / double($database_units)}] um past its cuts"
}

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

# Take out the placement's own repeaters where slack is ample
source flow/scripts/unbuffer.tcl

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

# Put the spare cells on free sites, fixed, so that the legalizer moves the
# placed cells off them, and join them to the supplies
source flow/scripts/spares.tcl
global_connect
detailed_placement
check_placement -verbose

source flow/scripts/timing.tcl
source flow/scripts/save.tcl
