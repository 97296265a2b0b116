# Scan order by clock leaf

source flow/$level/scan.tcl

# Return the SI pins and output ports that a net reaches through repeaters,
# each with the pin of the net through which it is reached. Inverters count
# in pairs.
proc scan_loads {net} {
  set loads {}
  set nets [list [list $net "" 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry current first inverted
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
        lappend loads [list [expr {$first eq "" ? $bterm : $first}] $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set via [expr {$first eq "" ? $iterm : $first}]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
        lappend loads [list $via $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $via [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $loads
}

# Remove repeaters that drive nothing any more
proc remove_dead_repeaters {} {
  global block
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 || [$net getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# Walk a chain from its scan input to its scan output
proc chain_flops {index} {
  global block
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  set flops {}
  for {set guard 0} {$guard < 100000} {incr guard} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $index: [llength $loads] scan loads after [llength $flops] flops"
    }
    set load [lindex $loads 0 1]
    if {[string match *dbBTerm* $load]} {
      return $flops
    }
    set inst [$load getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  error "scan chain $index does not reach its scan output"
}

# Group a chain's flops by the clock net at their pins. Walk from the
# chain's old first flop to the nearest group, through each group from
# flop to nearest flop, and on to the group nearest to its last flop.
proc nearest {members x y} {
  set best -1
  set best_distance 0
  for {set position 0} {$position < [llength $members]} {incr position} {
    lassign [lindex $members $position] inst member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc leaf_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }

  # Keep the chain's last flop, which the scan output's path was placed
  # for, at the end, and its group after all others
  set last [lindex $flops end]
  set last_group [[[$last findITerm CLK] getNet] getName]
  set last_members [lmap member [dict get $groups $last_group] {expr {[lindex $member 0] eq $last ? [continue] : $member}}]
  dict unset groups $last_group

  lassign [[lindex $flops 0] getLocation] x y
  set ordered {}
  while {[dict size $groups] > 0 || [llength $last_members] > 0} {
    if {[dict size $groups] > 0} {
      set next ""
      dict for {net members} $groups {
        set distance [lindex [nearest $members $x $y] 1]
        if {$next eq "" || $distance < $next_distance} {
          set next $net
          set next_distance $distance
        }
      }
      set members [dict get $groups $next]
      dict unset groups $next
    } else {
      set members $last_members
      set last_members {}
    }
    while {[llength $members] > 0} {
      set position [lindex [nearest $members $x $y] 0]
      lassign [lindex $members $position] inst x y
      lappend ordered $inst
      set members [lreplace $members $position $position]
    }
  }
  lappend ordered $last
  return $ordered
}

# Stitch every chain of flops again in leaf order. Flops on one leaf net
# see the same clock arrival, so a link between them needs no hold delay,
# while the order by place alone crossed leaves at nearly every link.
set chain_rows {}
set links 0
set crossings 0
dict for {clock chains} $scan_domains {
  foreach index $chains {
    set flops [chain_flops $index]
    set out_load [lindex [scan_loads [[[lindex $flops end] findITerm QN] getNet]] 0 0]
    set chain [leaf_order $flops]

    # Keep a synchronizer's first stage off the end of the chain
    for {set position [expr {[llength $chain] - 1}]} {$position > 0} {incr position -1} {
      if {![string match $synchronizer_first_stage [[lindex $chain $position] getName]]} {
        break
      }
    }
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]

    # Join each flop to the output of the one before it
    set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous_leaf ""
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set leaf [[$inst findITerm CLK] getNet]
      incr links
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings
      }
      set previous_leaf $leaf
    }
    $out_load disconnect
    $out_load connect $previous_net
    lappend chain_rows [list $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts "scan order: chain $index, [llength $chain] flops"
  }
}
puts "scan order: $links links, $crossings between clock leaves, [remove_dead_repeaters] dead repeaters removed"

# Write the chain map, with the chains that pass through blocks as stitched
set map_file [open [file join $build_folder place scan_chains.txt]]
foreach line [split [string trim [read $map_file]] "\n"] {
  set row [split $line "\t"]
  if {[lindex $row 2] == 0} {
    lappend chain_rows $row
  }
}
close $map_file
set map_file [open [file join $stage_folder scan_chains.txt] w]
foreach row [lsort -integer -index 0 $chain_rows] {
  puts $map_file [join $row "\t"]
}
close $map_file
