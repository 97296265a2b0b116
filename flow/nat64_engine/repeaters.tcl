# East slices' interface repeaters

# The north-east slice's buses run up the vertical channel and west along
# the north channel, and the south-east slice's up to the cross and west
# along the horizontal channel, so that each channel carries one east
# slice. The router takes the shorter way through the cross for both unless
# each north-east net is cut where the channels meet and again where the
# north channel enters the band, with a repeater at each cut.
set turn_buffer BUFx6f_ASAP7_75t_L
set entry_buffer BUFx6f_ASAP7_75t_L
set split_slice u_slice1
set south_split_slice u_slice3
set split_skip {core_clk scan_*}

# Find the cuts: the corner above the vertical channel, the north channel's
# west end at the band's edge, and the vertical channel just below the cross
foreach name {u_slice0 u_slice1 u_slice2} {
  set box [[$block findInst $name] getBBox]
  set edges($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($database_units)}}]
}
lassign $edges(u_slice0) northwest_west northwest_south northwest_east northwest_north
lassign $edges(u_slice1) northeast_west northeast_south northeast_east northeast_north
lassign $edges(u_slice2) southwest_west southwest_south southwest_east southwest_north
set north_y [expr {($northwest_north + $die_height) / 2}]
set vertical_x [expr {($northwest_east + $northeast_west) / 2}]
set turn_place [list $vertical_x $north_y]
set entry_place [list [expr {$northwest_west - 2.0}] $north_y]
set south_turn_place [list $vertical_x [expr {$southwest_north - 6.0}]]

# Place a repeater at x, y in um from an input net to an output net, a new
# one unless given, and return the output net
proc add_repeater {name master place input_net {output_net ""}} {
  global block database_units
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$output_net eq ""} {
    set output_net [odb::dbNet_create $block ${name}_net]
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lassign $place x y
  $inst setLocation [expr {round($x * $database_units)}] [expr {round($y * $database_units)}]
  $inst setPlacementStatus FIRM
  lappend ::interface_repeaters $inst
  return $output_net
}

# Tell whether a slice's pin is on a signal net that a repeater may cut:
# not a skipped pin, and not tied off
proc cut_allowed {iterm} {
  global split_skip
  set pin_name [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -glob [lmap pattern $split_skip {string match $pattern $pin_name}] 1] >= 0} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Cut each north-east net at the slice's pins twice, in the direction of
# its data, and keep the repeaters as they are
set split_count 0
foreach iterm [[$block findInst $split_slice] getITerms] {
  if {![cut_allowed $iterm]} {
    continue
  }
  set net [$iterm getNet]
  set base [regsub -all {[^A-Za-z0-9_]} "split_[[$iterm getMTerm] getName]" _]
  $iterm disconnect
  if {[$iterm getIoType] eq "INPUT"} {
    set entry_net [add_repeater ${base}_entry $entry_buffer $entry_place $net]
    set turn_net [add_repeater ${base}_turn $turn_buffer $turn_place $entry_net]
    $iterm connect $turn_net
  } else {
    set slice_net [odb::dbNet_create $block ${base}_slice]
    $iterm connect $slice_net
    set turn_net [add_repeater ${base}_turn $turn_buffer $turn_place $slice_net]
    add_repeater ${base}_entry $entry_buffer $entry_place $turn_net $net
  }
  set_dont_touch [get_cells [list ${base}_entry ${base}_turn]]
  incr split_count
}
puts [format "channel split: %d nets of %s cut at %.1f, %.1f and %.1f, %.1f um" $split_count $split_slice {*}$turn_place {*}$entry_place]

# Cut each south-east input once, in the vertical channel just below the
# cross. Most of these nets also reach the south-west slice's pins at the
# same height, so the repairs would put their buffers on both sides of that
# slice, and the router would join them in the 0.8 um strip at the die's
# south edge, where no row lies for a further repeater. Cut here, each runs
# along the horizontal channel, where the repairs can add repeaters. The
# outputs go to the band at the channel's height and take the channel as
# they are. A cut near the band would crowd the channel's mouth, where the
# clock taps and the response skid registers stand.
set south_count 0
foreach iterm [[$block findInst $south_split_slice] getITerms] {
  if {[$iterm getIoType] ne "INPUT" || ![cut_allowed $iterm]} {
    continue
  }
  set net [$iterm getNet]
  set repeater_name [regsub -all {[^A-Za-z0-9_]} "split_south_[[$iterm getMTerm] getName]" _]
  $iterm disconnect
  $iterm connect [add_repeater $repeater_name $turn_buffer $south_turn_place $net]
  set_dont_touch [get_cells $repeater_name]
  incr south_count
}
puts [format "channel split: %d inputs of %s cut at %.1f, %.1f um" $south_count $south_split_slice {*}$south_turn_place]
