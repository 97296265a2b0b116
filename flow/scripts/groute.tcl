# Global route estimate stage

set stage groute
set previous_stage place
source flow/scripts/open.tcl
source flow/$level/place.tcl
source flow/$level/groute.tcl
set_routing_layers -signal $signal_layers

# Route on the gcell grid and keep the congestion map
set congestion_file [file join $stage_folder congestion.rpt]
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
set parasitics -global_routing

# Count the nets and the overflow in each channel that the level names
set channel_file [open [file join $stage_folder channels.txt] w]
puts $channel_file [format "%-12s %6s %9s  %s" channel nets overflow "cut (um)"]
foreach {name cut box} $channel_cuts {
  lassign [lmap value $cut {expr {round($value * $database_units)}}] cut_x1 cut_y1 cut_x2 cut_y2
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set area [$guide getBox]
      if {[$area xMin] <= $cut_x2 && [$area xMax] >= $cut_x1 && [$area yMin] <= $cut_y2 && [$area yMax] >= $cut_y1} {
        incr nets
        break
      }
    }
  }

  # Sum the overflow of the congestion report's gcells inside the channel
  set overflow 0
  if {[file exists $congestion_file]} {
    set handle [open $congestion_file]
    foreach line [split [read $handle] \n] {
      if {[regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lassign $box box_x1 box_y1 box_x2 box_y2
        if {$x1 >= $box_x1 && $x2 <= $box_x2 && $y1 >= $box_y1 && $y2 <= $box_y2} {
          incr overflow
        }
      }
    }
    close $handle
  }
  puts $channel_file [format "%-12s %6d %9d  %s" $name $nets $overflow $cut]
  puts "channel $name: $nets nets, $overflow gcells over capacity"
}
close $channel_file

source flow/scripts/timing.tcl
source flow/scripts/save.tcl
