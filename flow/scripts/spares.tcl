# Spare cells

# Kinds of each group, with their masters. Every kind is combinational, so
# no scan chain or clock tree can take a spare. The mux stands in as ao22
# with the group's inverter on the select.
set spare_kinds {
  inv   INVx6_ASAP7_75t_L
  buf   BUFx8_ASAP7_75t_L
  nand2 NAND2x2_ASAP7_75t_L
  nor2  NOR2x2_ASAP7_75t_L
  and2  AND2x4_ASAP7_75t_L
  or2   OR2x4_ASAP7_75t_L
  xor2  XOR2x2_ASAP7_75t_L
  xnor2 XNOR2x2_ASAP7_75t_L
  ao22  AO22x2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  hb1   HB1xp67_ASAP7_75t_R
  hb2   HB2xp67_ASAP7_75t_R
  hb3   HB3xp67_ASAP7_75t_R
  hb4   HB4xp67_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_prefix spare_

# Take an interval out of a sorted list of free intervals
proc cut_interval {intervals from to} {
  set kept {}
  foreach interval $intervals {
    lassign $interval x0 x1
    if {$x1 <= $from || $x0 >= $to} {
      lappend kept $interval
      continue
    }
    if {$x0 < $from} {
      lappend kept [list $x0 $from]
    }
    if {$x1 > $to} {
      lappend kept [list $to $x1]
    }
  }
  return $kept
}

# Find the free sites of every row: the row less the fixed cells, macros,
# slices and hard blockages over it. Placed cells still overlap after global
# placement, and the legalizer moves them off the spares.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set free_rows {}
set free_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach fixed $fixed_boxes {
    lassign $fixed fx0 fy0 fx1 fy1
    if {$fy1 > $y0 && $fy0 < $y1} {
      set intervals [cut_interval $intervals $fx0 $fx1]
    }
  }
  foreach interval $intervals {
    set free_area [expr {$free_area + ([lindex $interval 1] - [lindex $interval 0]) * double($y1 - $y0)}]
  }
  lappend free_rows [list $y0 $y1 [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0] $intervals]
}

# Take the free stretch of the given width nearest a point, in any row
# whose middle lies within the window, and mark it used
proc take_slot {window x y width} {
  global free_rows
  lassign $window tx0 ty0 tx1 ty1
  set best -1
  set best_cost 0
  set best_x 0
  set index 0
  foreach row $free_rows {
    lassign $row y0 y1 orient site origin intervals
    set middle [expr {($y0 + $y1) / 2}]
    if {$middle >= $ty0 && $middle < $ty1} {
      foreach interval $intervals {
        lassign $interval x0 x1
        set from [expr {max($x0, $tx0)}]
        set to [expr {min($x1, $tx1)}]
        set from [expr {$origin + int(ceil(($from - $origin) / double($site))) * $site}]
        if {$to - $from < $width} {
          continue
        }
        set left [expr {min(max($x - $width / 2, $from), $to - $width)}]
        set left [expr {$origin + (($left - $origin) / $site) * $site}]
        if {$left < $from} {
          set left [expr {$left + $site}]
        }
        if {$left + $width > $to} {
          continue
        }
        set cost [expr {abs($left + $width / 2 - $x) + abs($middle - $y)}]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
          set best_x $left
        }
      }
    }
    incr index
  }
  if {$best < 0} {
    return {}
  }
  set row [lindex $free_rows $best]
  lset free_rows $best 5 [cut_interval [lindex $row 5] $best_x [expr {$best_x + $width}]]
  return [list $best_x [lindex $row 0] [lindex $row 2]]
}

# Place one cell of a group, fixed, at the free site nearest a point
proc place_spare {name master_name window x y} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set slot [take_slot $window $x $y [$master getWidth]]
  if {$slot eq ""} {
    return ""
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [lindex $slot 2]
  $inst setLocation [lindex $slot 0] [lindex $slot 1]
  $inst setPlacementStatus FIRM
  return $inst
}

# Sample the free rows on a fine grid, from the south-west, and start a
# group at each sample that lies at least a pitch from every group before
# it, measured along x plus y as wires run. In open rows the groups then
# form a staggered lattice, about half a pitch from any site, and a channel
# narrower than the pitch gets a group every pitch along it. Each cell
# takes the free site nearest its group's sample within half a pitch.
set pitch [expr {round($spare_pitch * $database_units)}]
set sample_step [expr {round($spare_sample * $database_units)}]
set core [$block getCoreArea]
set samples {}
for {set y [expr {[$core yMin] + $sample_step / 2}]} {$y < [$core yMax]} {incr y $sample_step} {
  foreach row $free_rows {
    lassign $row y0 y1 orient site origin intervals
    if {$y < $y0 || $y >= $y1} {
      continue
    }
    foreach interval $intervals {
      lassign $interval x0 x1
      for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
        lappend samples [list $x $y]
      }
    }
  }
}

set group_index 0
set spare_count 0
set starts {}
foreach sample $samples {
  lassign $sample x y
  set near 0
  foreach start $starts {
    if {abs([lindex $start 0] - $x) + abs([lindex $start 1] - $y) < $pitch} {
      set near 1
      break
    }
  }
  if {$near} {
    continue
  }
  set window [list [expr {$x - $pitch / 2}] [expr {$y - $pitch / 2}] [expr {$x + $pitch / 2}] [expr {$y + $pitch / 2}]]

  # Place the group and tie its inputs low. The tie net takes the cell's
  # name with a suffix, because an instance and a net of one name clash in
  # the extracted parasitics, which then leave the net unannotated.
  set group [format "g%04d" $group_index]
  set tie [place_spare ${spare_prefix}${group}_tie $spare_tie_master $window $x $y]
  if {$tie eq ""} {
    continue
  }
  set tie_net [odb::dbNet_create $block ${spare_prefix}${group}_tie_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set placed 1
  foreach {kind master_name} $spare_kinds {
    set inst [place_spare ${spare_prefix}${group}_$kind $master_name $window $x $y]
    if {$inst eq ""} {
      error "spares: group $group has no room for $kind within half a pitch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    incr placed
  }
  lappend starts $sample
  incr spare_count $placed
  incr group_index
}

# Bar every repair from the spares and their tie nets, and sum their area
set spare_area 0.0
foreach net [$block getNets] {
  if {[string match ${spare_prefix}g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}g* [$inst getName]]} {
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($database_units) ** 2}]
  }
}
puts [format "spares: %d groups of %d cells at a %.1f um pitch, %d cells, %.2f um2, over %.0f um2 of free rows" \
  $group_index [expr {[llength $spare_kinds] / 2 + 1}] $spare_pitch $spare_count $spare_area \
  [expr {$free_area / double($database_units) ** 2}]]
