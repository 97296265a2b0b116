# Top trunk and band tree

source flow/scripts/clock_latency.tcl
set database [ord::get_db]

# Place a clock buffer at x, y in um behind a net and return its output net.
# The buffer takes the net's name with a suffix, because an instance and a
# net of one name clash in the SPEF and the netlist: the timer then reads the
# net's nodes as the instance's pins and leaves the net partly annotated.
proc add_clock_buffer {name master x y input_net} {
  global block database database_units
  set inst [odb::dbInst_create $block [$database findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $database_units)}] [expr {round($y * $database_units)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Find the slices' edges in um
foreach name $slice_names {
  set box [[$block findInst $name] getBBox]
  set edges($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($database_units)}}]
}
lassign $edges(u_slice0) northwest_west northwest_south northwest_east northwest_north
lassign $edges(u_slice1) northeast_west northeast_south northeast_east northeast_north
lassign $edges(u_slice2) southwest_west southwest_south southwest_east southwest_north

# Find the channels' centre lines and the clock pin
set north_y [expr {($northwest_north + $die_height) / 2}]
set vertical_x [expr {($northwest_east + $northeast_west) / 2}]
set cross_y [expr {($southwest_north + $northwest_south) / 2}]
set band_x [expr {$northwest_west - $band_inset}]
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $database_units}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $database_units}]

# Take every sink off the clock pin's net
set sinks {}
foreach iterm [$root_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}
set slice_clock_pins {}
foreach name $slice_names {
  lappend slice_clock_pins [[$block findInst $name] findITerm core_clk]
}
set band_sinks [lmap iterm $sinks {expr {$iterm in $slice_clock_pins ? [continue] : $iterm}}]

# Lay the trunk from the pin west along the north channel, down the
# vertical channel to the cross and west along the horizontal channel to
# the band's edge, with a buffer at each corner and about every trunk step
set net [add_clock_buffer clock_trunk_entry $trunk_buffer [expr {$pin_x - 2.0}] $pin_y $root_net]
set trunk_nets [list $net]
set waypoints [list [list [expr {$pin_x - 2.0}] $pin_y] [list $vertical_x $north_y] [list $vertical_x $cross_y] [list $band_x $cross_y]]
set index 0
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] end_name {corner cross band} {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x1 + ($x2 - $x1) * $step / double($count)}]
    set y [expr {$y1 + ($y2 - $y1) * $step / double($count)}]
    set name [expr {$step == $count ? "clock_trunk_$end_name" : "clock_trunk_[incr index]"}]
    set net [add_clock_buffer $name $trunk_buffer $x $y $net]
    lappend trunk_nets $net
    set trunk_end($end_name) $net
  }
  puts [format "trunk: %s segment %.1f um, %d buffers" $end_name $length $count]
}

# Tap the trunk at the cross for the east slices, and at the band's edge
# for the west slices and the band's root
set tap_feed(east) $trunk_end(cross)
set tap_feed(west) $trunk_end(band)
set tap_feed(band) $trunk_end(band)
set tap_place(east) [list [expr {$vertical_x + 1.0}] $cross_y]
set tap_place(west) [list [expr {$band_x + 1.0}] [expr {$cross_y + 2.0}]]
set tap_place(band) [list [expr {$band_x - 2.0}] $cross_y]
foreach tap {east west band} {
  set tap_master [expr {$tap eq "band" ? $band_tap_buffer : $tap_buffer}]
  set tap_net($tap) [add_clock_buffer clock_tap_$tap $tap_master {*}$tap_place($tap) $tap_feed($tap)]
}
foreach name {u_slice1 u_slice3} {
  [[$block findInst $name] findITerm core_clk] connect $tap_net(east)
}
foreach name {u_slice0 u_slice2} {
  [[$block findInst $name] findITerm core_clk] connect $tap_net(west)
}
foreach iterm $band_sinks {
  $iterm connect $tap_net(band)
}

# Give the trunk and its taps double width and spacing on M6 and M7, and
# keep the router's repairs off them
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
foreach net [concat $trunk_nets $tap_net(east) $tap_net(west) $tap_net(band)] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# Build the band's trees below its tap as those of a clock of their own,
# which balances the clock gates' branches with the rest, and leave the
# trunk as it is. The stand-in clock goes once the trees stand.
set band_root [get_pins clock_tap_band/Y]
create_clock -name band_root -period 1111 $band_root
set_cts_config -skip_nets [lmap net [concat $trunk_nets $tap_net(east) $tap_net(west)] {$net getName}]
layout_tree_leaves $macro_clock_buffers
clock_tree_synthesis -buf_list $clock_buffers {*}[layout_tree_options]
delete_clock [get_clocks band_root]
detailed_placement

# Time the tree once, then pad the early taps with delay buffers ahead of
# their tap buffers until each meets the latest one
set ::clock_tree_built 1
read_constraints
set slice_insertion 0.0
foreach model $block_models {
  set slice_insertion [block_insertion $model core_clk]
}
proc tap_latencies {} {
  global tap_net slice_insertion
  estimate_parasitics -placement
  set figures {}
  foreach tap {east west} {
    set pins [lmap iterm [$tap_net($tap) getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [get_pins [[$iterm getInst] getName]/core_clk]}}]
    lassign [latency_range [clock_latencies $pins] 1] lowest mean highest
    dict set figures $tap [expr {$mean + $slice_insertion}]
  }
  set registers {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $pin
    }
  }
  lassign [latency_range [clock_latencies $registers] 1] lowest mean highest
  dict set figures band $mean
  return $figures
}
set figures [tap_latencies]
set target [tcl::mathfunc::max {*}[dict values $figures]]
array set delay_step {east 28.0 west 28.0 band 28.0}
array set pad_count {east 0 west 0 band 0}
for {set round 1} {$round <= 8} {incr round} {
  puts [format "tap round %d: east %.1f, west %.1f, band %.1f ps at the registers, aim %.1f ps" $round \
    [dict get $figures east] [dict get $figures west] [dict get $figures band] $target]
  array unset added
  foreach tap {east west band} {
    set short [expr {$target - [dict get $figures $tap]}]
    if {$short <= $tap_tolerance} {
      continue
    }
    set tap_buffer_inst [[lindex [lmap iterm [$tap_net($tap) getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set input [$tap_buffer_inst findITerm A]
    set feed [$input getNet]
    lassign [$tap_buffer_inst getLocation] x y
    set added($tap) [expr {$round == 1 ? int(floor($short / $delay_step($tap))) : int(round($short / $delay_step($tap)))}]
    if {$added($tap) == 0} {
      unset added($tap)
      continue
    }
    for {set step 0} {$step < $added($tap)} {incr step} {
      set feed [add_clock_buffer clock_pad_${tap}_[incr pad_count($tap)] $delay_buffer \
        [expr {$x / double($database_units)}] [expr {$y / double($database_units)}] $feed]
    }
    $input disconnect
    $input connect $feed
  }
  if {[array size added] == 0} {
    break
  }
  detailed_placement
  set before $figures
  set figures [tap_latencies]

  # Learn each pad's delay from what the last ones added
  foreach tap [array names added] {
    set gain [expr {[dict get $figures $tap] - [dict get $before $tap]}]
    if {$gain > 1.0} {
      set delay_step($tap) [expr {$gain / $added($tap)}]
    }
  }
}
set latest [tcl::mathfunc::max {*}[dict values $figures]]
puts [format "trunk: slice insertion %.1f ps, latest tap %.1f ps against the aim of %.1f ps" $slice_insertion $latest $insertion_target]

# Keep the trunk, its taps and pads as they are
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]] || [string match clock_pad_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
