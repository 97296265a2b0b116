# Hold and slew ECO stage

set stage eco
set previous_stage final
set timing_corners {SS FF}
set clock_tree_built 1
source flow/scripts/open.tcl
source flow/$level/place.tcl
source flow/$level/clock_tree.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
layout_estimate_rules $extraction_rules
set report_folder [file join $stage_folder reports]
file mkdir $report_folder

# Free the kit's delay cells, which the stages bar
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Read the sign-off parasitics of the frozen layout at each corner
set signoff_parasitics $::env(LAYOUT_ECO_PARASITICS)
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner [file join $signoff_parasitics $timing_corner.spef]
}

# Timing views. The repair view frees the shift enable, so that one session
# checks the scan links and the functional paths together, and adds the
# level's other shift checks where it has any. The functional view holds
# the enable low, as the mode does.
set shift_constraints [string map {.func. .shift.} $constraint_files]
proc repair_view {} {
  read_constraints
  if {[info commands add_shift_hold_checks] ne ""} {
    add_shift_hold_checks
  }
}
proc function_view {} {
  read_constraints
  set_case_analysis 0 [get_ports scan_en]
}

# Worst hold slack at each endpoint under a margin, at any corner
proc hold_endpoints {margin} {
  global timing_corners
  set worst [dict create]
  foreach timing_corner $timing_corners {
    foreach path [find_timing_paths -path_delay min -scenes $timing_corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
        dict set worst $endpoint [list $slack $timing_corner [get_full_name [get_property $path startpoint]]]
      }
    }
  }
  return [lsort -real -index 1 [lmap endpoint [dict keys $worst] {list $endpoint {*}[dict get $worst $endpoint]}]]
}

# Least hold slack at a pin over the corners, and setup slack through a pin
# at the slow corner
proc pin_hold_slack {pin} {
  global timing_corners
  set least 1e6
  foreach timing_corner $timing_corners {
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $timing_corner] 0]
    if {$path ne ""} {
      set least [expr {min($least, [get_property $path slack])}]
    }
  }
  return $least
}
proc pin_hold_slack_through {pin} {
  global timing_corners
  set least 1e6
  foreach timing_corner $timing_corners {
    set path [lindex [find_timing_paths -path_delay min -through $pin -scenes $timing_corner] 0]
    if {$path ne ""} {
      set least [expr {min($least, [get_property $path slack])}]
    }
  }
  return $least
}
proc pin_setup_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -through $pin -scenes SS] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

# Count the pins over the slew limit
proc slew_violations {} {
  with_output_to_variable slew_text {report_check_types -max_slew -violators}
  return [regexp -all -line {VIOLATED} $slew_text]
}

# Report a mode at both corners
proc report_mode {mode} {
  global timing_corners report_folder
  foreach timing_corner $timing_corners {
    set path [lindex [find_timing_paths -path_delay min -scenes $timing_corner -sort_by_slack] 0]
    set setup [lindex [find_timing_paths -path_delay max -scenes $timing_corner -sort_by_slack] 0]
    puts [format "hold at %s (%s): %.1f ps, %s -> %s; setup %.1f ps" $timing_corner $mode [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $setup slack]]
  }
  puts "slew ($mode): [slew_violations] pins over the limit"
}
proc report_modes {} {
  function_view
  report_mode func
  repair_view
}

# Gather the fill of each row into gaps of abutting fill cells
proc fill_gaps {} {
  global block fill_pattern
  set fill_rows [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set gaps {}
  dict for {row_y fills} $fill_rows {
    set gap {}
    foreach fill [lsort -integer -index 0 $fills] {
      if {[llength $gap] && [lindex $gap end 1] != [lindex $fill 0]} {
        lappend gaps [list $row_y $gap]
        set gap {}
      }
      lappend gap $fill
    }
    lappend gaps [list $row_y $gap]
  }
  return $gaps
}

# Find the gap nearest to a place that holds a width, and its distance
proc nearest_gap {gaps x y width} {
  set best -1
  set best_cost 0
  set index 0
  foreach entry $gaps {
    lassign $entry row_y gap
    if {[llength $gap] && [lindex $gap end 1] - [lindex $gap 0 0] >= $width} {
      set near [expr {$x < [lindex $gap 0 0] ? [lindex $gap 0 0] - $x : ($x + $width > [lindex $gap end 1] ? $x + $width - [lindex $gap end 1] : 0)}]
      set cost [expr {$near + abs($row_y - $y)}]
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    incr index
  }
  return [list $best $best_cost]
}

# Swap a cell to the next Vt in a direction while a check holds, and keep
# the last swap that passed
proc swap_flavor {cell direction check} {
  global flavor_order
  set name [get_full_name $cell]
  set start [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $start -> stem flavor]} {
    return 0
  }
  set order [expr {$direction eq "slower" ? $flavor_order : [lreverse $flavor_order]}]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set floors [lmap input $inputs {expr {min([pin_hold_slack $input], $::eco_hold_margin)}}]
  foreach next [lrange $order [expr {[lsearch $order $flavor] + 1}] end] {
    set kept [get_property [get_cells $name] ref_name]
    replace_cell $name $stem$next
    set verdict [uplevel #0 $check]

    # Keep the cell's own input checks, which a register's Vt moves
    foreach input $inputs floor $floors {
      if {[pin_hold_slack $input] < $floor} {
        set verdict undo
      }
    }
    if {$verdict eq "undo"} {
      replace_cell $name $kept
      break
    }
    if {$verdict eq "done"} {
      break
    }
  }
  return [expr {[get_property [get_cells $name] ref_name] ne $start}]
}

# Note the frozen placement
set fill_pattern {^(FILLER|FILLERxp5)_ASAP7}
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![regexp $fill_pattern [[$inst getMaster] getName]]} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set flavor_order {SL L R}
set added_cells {}
set resized_cells {}
set rerouted_nets {}
set marker_file [file join $stage_folder drc.rpt]
set antenna_count 0
set marker_count 0
set rounds_done 0

# Start from the sign-off figures
repair_view
puts "eco: frozen layout on sign-off parasitics"
report_modes

# Repair in rounds. Each round times the layout, mends the hold endpoints
# under the margin and the slew misses, legalizes the changed cells and
# routes their nets again, then extracts for the next round.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set endpoints [hold_endpoints $eco_hold_margin]
  set slew_count [slew_violations]
  set worst [expr {[llength $endpoints] ? [format "%.1f ps at %s" [lindex $endpoints 0 1] [lindex $endpoints 0 2]] : "none"}]
  if {[llength $endpoints] == 0 && $slew_count == 0} {
    puts "eco round $round: no hold endpoint under $eco_hold_margin ps and no slew miss, done"
    break
  }
  set round_new {}
  set round_resized {}
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Slow the last cell of each path to the next Vt where setup allows, else
  # put a delay cell on the endpoint alone. Where no fill gap lies within
  # reach of the endpoint, which a new cell would need, slow the launching
  # register instead, or speed up the capturing one, in the same footprint.
  set gaps [fill_gaps]
  set reach [expr {round($eco_reach * $database_units)}]
  set gap_width [[[ord::get_db] findMaster [lindex $eco_delay_cells end]] getWidth]
  foreach entry $endpoints {
    lassign $entry endpoint slack corner startpoint
    set pin [get_pins $endpoint]
    if {[pin_hold_slack $pin] >= $eco_hold_margin} {
      continue
    }
    set ::eco_pin $pin
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    set ::eco_driver $driver
    set hold_check {expr {[pin_setup_slack $::eco_driver] < $::eco_setup_margin ? "undo" : ([pin_hold_slack $::eco_pin] >= $::eco_hold_margin ? "done" : "next")}}
    if {$driver ne "" && ![string match SI [get_property $pin lib_pin_name]]} {
      set cell [get_cells -of_objects $driver]
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]] == 0} {
        set master [get_property $cell ref_name]
        if {[swap_flavor $cell slower $hold_check]} {
          lappend round_resized [[$block findInst [get_full_name $cell]] getName]
          puts [format "eco round %d: %s %s to %s, hold %.1f to %.1f ps" $round [get_full_name $cell] $master \
            [get_property $cell ref_name] $slack [pin_hold_slack $pin]]
        }
      }
    }
    if {[pin_hold_slack $pin] >= $eco_hold_margin} {
      continue
    }

    # Fall back on swaps where no gap is near
    set load_cell [get_cells -of_objects $pin]
    set load_inst [$block findInst [get_full_name $load_cell]]
    lassign [$load_inst getLocation] load_x load_y
    lassign [nearest_gap $gaps $load_x $load_y $gap_width] gap_index gap_cost
    if {$gap_index < 0 || $gap_cost > $reach} {
      foreach {cell direction} [list [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}] slower $load_cell faster] {
        if {$cell eq "" || [pin_hold_slack $pin] >= $eco_hold_margin} {
          continue
        }
        set master [get_property $cell ref_name]
        set before_slack [pin_hold_slack $pin]
        if {$direction eq "slower"} {
          set check $hold_check
        } else {
          set ::eco_outputs [get_pins -of_objects $cell -filter "direction == output"]
          set ::eco_before $before_slack
          set check {expr {[pin_hold_slack $::eco_pin] <= $::eco_before || [pin_setup_slack $::eco_pin] < $::eco_setup_margin
            || [tcl::mathfunc::min {*}[lmap output $::eco_outputs {pin_hold_slack_through $output}]] < $::eco_hold_margin ? "undo" : "done"}}
        }
        if {[swap_flavor $cell $direction $check]} {
          lappend round_resized [[$block findInst [get_full_name $cell]] getName]
          puts [format "eco round %d: no fill gap within %.1f um of %s, %s %s to %s, hold %.1f to %.1f ps" $round $eco_reach \
            $endpoint [get_full_name $cell] $master [get_property $cell ref_name] $before_slack [pin_hold_slack $pin]]
        }
      }
      if {[pin_hold_slack $pin] < $eco_hold_margin} {
        puts [format "eco round %d: %s left at %.1f ps, no fill gap within %.1f um and no swap reaches the margin" \
          $round $endpoint [pin_hold_slack $pin] $eco_reach]
      }
      continue
    }

    # Take the smallest delay cell that reaches the margin and keeps setup
    set location [list [expr {$load_x / double($database_units)}] [expr {$load_y / double($database_units)}]]
    set delay_inst ""
    foreach delay_cell $eco_delay_cells {
      if {$delay_inst eq ""} {
        set delay_inst [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
          -buffer_name eco_hold -net_name eco_hold]
        set delay_name [get_full_name $delay_inst]
      } else {
        set kept [get_property [get_cells $delay_name] ref_name]
        replace_cell $delay_name $delay_cell
        if {[pin_setup_slack $pin] < $eco_setup_margin} {
          replace_cell $delay_name $kept
          break
        }
      }
      if {[pin_hold_slack $pin] >= $eco_hold_margin} {
        break
      }
    }
    lappend round_new $delay_name
    puts [format "eco round %d: %s on %s, hold %.1f to %.1f ps" $round \
      [get_property [get_cells $delay_name] ref_name] $endpoint $slack [pin_hold_slack $pin]]
  }

  # Mend slew where a pin is over the limit
  if {$slew_count > 0} {
    repair_design
  }

  # Stop once a round finds nothing more to change
  if {[llength $round_new] + [llength $round_resized] == 0 && $slew_count == 0} {
    global_route -end_incremental
    puts "eco round $round: $worst left, no change reaches the margin, done"
    break
  }

  # Find the new and resized cells, slew repair's too
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      if {$name ni $round_new} {
        lappend round_new $name
      }
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName] && $name ni $round_resized} {
      lappend round_resized $name
    }
  }

  # Find the cells that need a site: new ones, and resized ones whose
  # footprint changed
  set moving {}
  foreach name [concat $round_new $round_resized] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$name in $round_new || [regsub {(SL|L|R)$} [dict get $before $name] ""] ne [regsub {(SL|L|R)$} $master ""]} {
      lappend moving $inst
    }
  }

  set gaps [fill_gaps]
  set row_orients [dict create]
  foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
  }

  # Clear, for each such cell, the nearest stretch of fill that holds it, so
  # that no other cell has to give way and the rest of the fill stays
  set cleared 0
  foreach inst $moving {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    lassign [nearest_gap $gaps $x $y $width] best best_cost
    if {$best < 0} {
      error "no fill gap holds [$inst getName]"
    }
    lassign [lindex $gaps $best] row_y gap
    set from_left [expr {$x + $width / 2 < ([lindex $gap 0 0] + [lindex $gap end 1]) / 2}]
    set order [expr {$from_left ? $gap : [lreverse $gap]}]
    set freed 0
    set kept {}
    foreach fill $order {
      if {$freed < $width} {
        odb::dbInst_destroy [lindex $fill 2]
        set freed [expr {$freed + [lindex $fill 1] - [lindex $fill 0]}]
        incr cleared
      } else {
        lappend kept $fill
      }
    }
    set gaps [lreplace $gaps $best $best [list $row_y [lsort -integer -index 0 $kept]]]

    # Put the cell into the cleared stretch, at its end nearer the cell, in
    # the row's orientation
    set site_x [expr {$from_left ? [lindex $gap 0 0] : [lindex $gap end 1] - $width}]
    $inst setOrient [dict get $row_orients $row_y]
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus PLACED
    puts [format "eco round %d: %s placed %.1f um from its load" $round [$inst getName] [expr {$best_cost / double($database_units)}]]
  }

  # Lock every other cell and the fill left in place, and legalize
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts [format "eco round %d: %d cells to place, %d fill cells cleared" $round [llength $moving] $cleared]
  set round_places [dict create]
  foreach inst [$block getInsts] {
    dict set round_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Destroy the wires of the nets whose pins changed or moved, and route
  # those nets again
  set round_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set reshaped [expr {$inst in $moving}]
    set moved [expr {[dict exists $round_places $name] && [dict get $round_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
    if {!$reshaped && !$moved} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $round_nets} {
        lappend round_nets [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $marker_file -top_routing_layer $top_routing_layer -verbose 1 {*}$detail_route_options

  # Check the antenna rules, and repair and route again where they fail
  set antenna_file [file join $stage_folder antenna.rpt]
  set antenna_count [check_antennas -report_file $antenna_file]
  if {$antenna_count > 0} {
    repair_antennas
    detailed_route -output_drc $marker_file -top_routing_layer $top_routing_layer -verbose 1 {*}$detail_route_options
    set antenna_count [check_antennas -report_file $antenna_file]
  }

  # Extract the routed changes for the next round
  set extraction_options -allow_connection_faults
  read_extracted_parasitics [file join $stage_folder $level.spef]
  repair_view

  incr rounds_done
  set added_cells [lsort -unique [concat $added_cells $round_new]]
  set resized_cells [lsort -unique [concat $resized_cells [lmap name $round_resized {expr {$name in $added_cells ? [continue] : $name}}]]]
  set rerouted_nets [lsort -unique [concat $rerouted_nets $round_nets]]
  set after [hold_endpoints $eco_hold_margin]
  puts [format "eco round %d: %d hold endpoints under %.1f ps (worst %s), %d slew misses; %d added, %d resized, %d fill cleared, %d nets rerouted, antenna %d; after it %d endpoints under the margin%s" \
    $round [llength $endpoints] $eco_hold_margin $worst $slew_count [llength $round_new] [llength $round_resized] $cleared \
    [llength $round_nets] $antenna_count [llength $after] \
    [expr {[llength $after] ? [format " (worst %.1f ps at %s)" [lindex $after 0 1] [lindex $after 0 2]] : ""}]]
  report_modes
}

# Fill the cleared gaps and join the new cells to the supplies
set changed [expr {[llength $added_cells] + [llength $resized_cells] > 0}]
if {$changed} {
  filler_placement -prefix ECO_FILLER_ [concat {*}[lmap flavor $cell_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
}
global_connect
check_placement -verbose

# Count the router's markers with the fill in
file delete $marker_file
layout_route_check $marker_file
if {[file exists $marker_file]} {
  set handle [open $marker_file]
  set marker_count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "antenna: $antenna_count nets over the rules"
puts "drc: $marker_count router markers"

# Write the database, its DEF and the netlist
source flow/scripts/save.tcl
write_verilog [file join $stage_folder $level.v]

# Count the changes against the frozen layout
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lrange [dict get $start_places $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved_cells $name
  }
}
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] || [string match spare_g* [$inst getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($database_units) ** 2}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match HB* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "eco: %d added, %d resized, %d moved, %d nets rerouted in %d rounds; delay cells %.1f um2, %.2f%% of cell area" \
  [llength $added_cells] [llength $resized_cells] [llength $moved_cells] [llength $rerouted_nets] $rounds_done \
  $hold_area [expr {100 * $hold_area / $cell_area}]]
set handle [open [file join $report_folder changes.txt] w]
foreach {label names} [list added $added_cells resized $resized_cells moved $moved_cells rerouted $rerouted_nets] {
  foreach name $names {
    puts $handle "$label $name"
  }
}
close $handle

# Report the final timing of both modes
puts "eco: final layout on [expr {$changed ? "its own extraction" : "sign-off parasitics"}]"
report_modes
function_view
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance} -digits 1 > [file join $report_folder hold_paths.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance} -digits 1 > [file join $report_folder setup_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_folder electrical.txt]
foreach timing_corner $timing_corners {
  set path [lindex [find_timing_paths -path_delay min -scenes $timing_corner -sort_by_slack] 0]
  puts [format "hold at %s: %.1f ps, %s -> %s" $timing_corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "wns: [string trim [with_output_to_variable text {report_wns -digits 1}; set text]]"
puts "tns: [string trim [with_output_to_variable text {report_tns -digits 1}; set text]]"
puts "hold: [string trim [with_output_to_variable text {report_worst_slack -min -digits 1}; set text]]"

# Report the shift mode last, in a mode of its own, which drops the
# functional constraints
foreach constraint_file $shift_constraints {
  read_sdc -mode shift $constraint_file
}
report_mode shift
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance} -digits 1 > [file join $report_folder hold_paths_shift.txt]
