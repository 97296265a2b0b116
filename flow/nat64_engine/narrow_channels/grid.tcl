# Trial power grid

set stage grid
set previous_stage floorplan
source flow/scripts/open.tcl

# Lay the grid. The trial's outline moves the bumps' feed points, so the
# sign-off configuration, which keeps those of the A0 outline, differs; that
# stop alone is passed over, and the trial's points stay in its stage folder.
if {[catch {source flow/$level/grid.tcl} message]} {
  if {![string match "*differs from the grid's bumps*" $message]} {
    error $message
  }
  puts "trial grid: $message"
}

# Keep the supply pins on the top straps alone. The rails that reach the
# die's edge would get pins of their own.
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne $supply_pin_layer} {
          continue
        }

        # Cut a long strap pin into pieces where the level asks for it. The
        # drop analysis of the level above draws a block's current at the
        # middle of each pin shape, so a whole strap would take it at one point.
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set length [expr {max($x2 - $x1, $y2 - $y1)}]
        set pieces 1
        if {[info exists supply_pin_piece]} {
          set pieces [expr {max(1, int(ceil($length / ($supply_pin_piece * $database_units))))}]
        }
        for {set piece 0} {$piece < $pieces} {incr piece} {
          set from [expr {$piece * $length / $pieces}]
          set to [expr {($piece + 1) * $length / $pieces}]
          if {$x2 - $x1 >= $y2 - $y1} {
            lappend kept [list $layer [expr {$x1 + $from}] $y1 [expr {$x1 + $to}] $y2]
          } else {
            lappend kept [list $layer $x1 [expr {$y1 + $from}] $x2 [expr {$y1 + $to}]]
          }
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
