# Power grid stage

set stage grid
set previous_stage floorplan
source flow/scripts/open.tcl

source flow/$level/grid.tcl

# Keep the supply pins on the top straps alone. The rails that reach the
# die's edge would get pins of their own.
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $supply_pin_layer} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}

# Check that every supply net is joined
foreach net {VDD VSS} {
  check_power_grid -net $net
}

source flow/scripts/save.tcl
