# Channel usage

# Count the nets whose routes cross each cut that the level names, those of
# them that reach each block that the level names, and the congestion
# report's gcells over capacity in each channel
# Return the blocks that a net reaches, through repeaters in both directions
proc reached_blocks {net blocks} {
  set found {}
  set seen [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] in $blocks} {
        lappend found [$inst getName]
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin {A Y} {
        set next [[$inst findITerm $pin] getNet]
        if {$next ne "NULL" && $next ni $seen && [llength $seen] < 64} {
          lappend seen $next
          lappend pending $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

set channel_file [open [file join $stage_folder channels.txt] w]
puts $channel_file [format "%-12s %6s %9s  %s" channel nets overflow "cut (um)"]
foreach {name cut box} $channel_cuts {
  lassign [lmap value $cut {expr {round($value * $database_units)}}] cut_x1 cut_y1 cut_x2 cut_y2
  set nets 0
  array unset by_block
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set area [$guide getBox]
      if {[$area xMin] <= $cut_x2 && [$area xMax] >= $cut_x1 && [$area yMin] <= $cut_y2 && [$area yMax] >= $cut_y1} {
        incr nets
        if {[llength $channel_blocks] > 0} {
          foreach block_name [reached_blocks $net $channel_blocks] {
            set by_block($block_name) [expr {[info exists by_block($block_name)] ? $by_block($block_name) + 1 : 1}]
          }
        }
        break
      }
    }
  }
  set breakdown [join [lmap block_name $channel_blocks {expr {[info exists by_block($block_name)] ? "$block_name $by_block($block_name)" : "$block_name 0"}}] ", "]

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
  puts $channel_file [format "%-12s %6d %9d  %s  %s" $name $nets $overflow $cut $breakdown]
  puts "channel $name: $nets nets, $overflow gcells over capacity[expr {$breakdown eq {} ? {} : ", nets to $breakdown"}]"
}
close $channel_file
