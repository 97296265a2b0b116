# Trial outline with narrowed channels

# Run the floorplan stage on an outline whose channels are given in
# TRIAL_CHANNELS, in a build root of its own. The A0 flow never reads this
# file, and the outline script below follows flow/nat64_engine/floorplan.tcl
# but for the channel widths.
set stage floorplan
set previous_stage synth
source flow/scripts/open.tcl
source flow/scripts/scan_cells.tcl


# Outline targets, with the north, horizontal and vertical channels of
# the trial in um
set aspect_ratio 1.6
set target_utilization 0.52
set trial_channels {12.0 12.0 12.0}
if {[info exists ::env(TRIAL_CHANNELS)]} {
  set trial_channels $::env(TRIAL_CHANNELS)
}
lassign $trial_channels north_width horizontal_width vertical_width
puts "trial channels: north $north_width, horizontal $horizontal_width, vertical $vertical_width um"
set macro_halo 1.0
set tap_distance 25
set row_margin 0.27
set site_width 0.054
set row_height 0.27

# A slice at R0 stands on a step of both the rows and the M4 tracks. A slice
# mirrored about the x axis turns its M4 pins over, and stands where those
# pins fall on the top's M4 tracks again.
set macro_step 2.16
set track_pitch 0.048
set track_offset 0.012

# Sort the instances into slices, macros and cells
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set park_pattern {g_lane\\?\[([0-9]+)\\?\]}
set cell_area 0.0
set macro_area 0.0
set slice_area 0.0
set park {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($database_units) ** 2}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  switch -glob -- [$master getName] {
    nat64_slice {
      set slice_area [expr {$slice_area + $area}]
      set slice([$inst getName]) $inst
    }
    fakeram7_256x256 {
      set macro_area [expr {$macro_area + $area}]
      set reverse_map $inst
    }
    fakeregfile_64x64 {
      set macro_area [expr {$macro_area + $area}]
      if {[regexp $park_pattern [$inst getName] -> lane]} {
        lappend park [list $lane $inst]
      } else {
        set bitmap $inst
      }
    }
    default {
      error "unexpected block [$inst getName] of [$master getName]"
    }
  }
}
set cell_area [expr {$cell_area + [scan_swap_growth $block]}]
if {[array size slice] != 4 || [llength $park] != 6 || ![info exists reverse_map] || ![info exists bitmap]} {
  error "expected 4 slices, 6 park lanes, a reverse map and a bitmap"
}
set park [lmap entry [lsort -integer -index 0 $park] {lindex $entry 1}]

# Derive the outline from the slice, the channels and the aspect ratio
set slice_master [$slice(u_slice0) getMaster]
set slice_width [expr {[$slice_master getWidth] / double($database_units)}]
set slice_height [expr {[$slice_master getHeight] / double($database_units)}]
proc on_step {value step offset} {
  return [expr {floor(($value - $offset) / $step + 1e-6) * $step + $offset}]
}

# Find the lowest place of a mirrored slice on rows and tracks
set south_y $row_margin
while {abs(fmod(($south_y + $slice_height - 2 * $track_offset) / $track_pitch + 1e-6, 1.0)) > 2e-6} {
  set south_y [expr {$south_y + $row_height}]
}
set north_y [on_step [expr {$south_y + $slice_height + $horizontal_width}] $macro_step 0]
set die_height [expr {floor(($north_y + $slice_height + $north_width) / $row_height + 1e-6) * $row_height}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
set east_x [expr {floor(($die_width - $slice_width) / $site_width + 1e-6) * $site_width}]
set west_x [expr {ceil(($east_x - $vertical_width - $slice_width) / $site_width - 1e-6) * $site_width}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_margin $die_width [expr {$die_height - $row_margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the slices, pins west and clock pins on the horizontal channel
set slice_places [list \
  u_slice0 $west_x $north_y R0 \
  u_slice1 $east_x $north_y R0 \
  u_slice2 $west_x $south_y MX \
  u_slice3 $east_x $south_y MX]
foreach {name x y orientation} $slice_places {
  place_macro -macro_name [$slice($name) getName] -location [list $x $y] -orientation $orientation -exact
}

# Size the channels that the slices leave
set horizontal_channel [expr {$north_y - $south_y - $slice_height}]
set vertical_channel [expr {$east_x - $west_x - $slice_width}]
set north_channel [expr {$die_height - $north_y - $slice_height}]
set core_area [expr {$die_width * ($die_height - 2 * $row_margin)}]
puts [format "top outline: die %.3f x %.3f um (%.3f:1), band %.3f um, channels %.3f %.3f %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $west_x $vertical_channel $horizontal_channel $north_channel]
puts [format "top utilization: cells %.1f um2 over %.1f um2, %.1f%%" $cell_area \
  [expr {$core_area - $slice_area - $macro_area}] [expr {100 * $cell_area / ($core_area - $slice_area - $macro_area)}]]

# Place the reverse map and the bitmap on the west edge at mid height,
# mirrored so that their pins face the band's logic and the slices
set map_master [$reverse_map getMaster]
set map_height [expr {[$map_master getHeight] / double($database_units)}]
set bitmap_height [expr {[[$bitmap getMaster] getHeight] / double($database_units)}]
set cross_y [expr {$south_y + $slice_height + $horizontal_channel / 2}]
set map_y [on_step [expr {$cross_y - $map_height / 2}] $macro_step 0]
place_macro -macro_name [$reverse_map getName] -location [list 0 $map_y] -orientation MY -exact
set bitmap_y [on_step [expr {$map_y + $map_height + 2 * $macro_halo + 2.0}] $macro_step 0]
place_macro -macro_name [$bitmap getName] -location [list 0 $bitmap_y] -orientation MY -exact

# Place the park above the stream stages as three facing pairs across the
# band. Pairs stand back to back with the spacing of wide metal between
# them, since the macros' obstructions cover them whole on M1 to M3.
set park_master [[lindex $park 0] getMaster]
set park_width [expr {[$park_master getWidth] / double($database_units)}]
set park_channel 8.0
set pair_gap 0.072
set stream_strip 30.0
set park_y [on_step [expr {$row_margin + $stream_strip}] $macro_step 0]
set park_row [expr {6 * $park_width + 3 * $park_channel}]
set pair_x [expr {floor(($west_x - $park_row) / 2 / $site_width) * $site_width}]
foreach {west_lane east_lane} $park {
  place_macro -macro_name [$west_lane getName] -location [list $pair_x $park_y] -orientation MY -exact
  set east_lane_x [expr {ceil(($pair_x + $park_width + $park_channel) / $site_width) * $site_width}]
  place_macro -macro_name [$east_lane getName] -location [list $east_lane_x $park_y] -orientation R0 -exact
  set pair_x [expr {ceil(($east_lane_x + $park_width + $pair_gap) / $site_width) * $site_width}]
}

# Fix the slices and macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Hold the channels between the slices at low density, so that the band keeps
# the logic and the channels keep room for the buses and the clock trunk
set channel_density 25
set slice_bottom [expr {round($south_y * $database_units)}]
set slice_top [expr {round(($north_y + $slice_height) * $database_units)}]
set cluster_west [expr {round($west_x * $database_units)}]
set cluster_east [expr {round($die_width * $database_units)}]
set channel_boxes [list \
  [list $cluster_west [expr {round(($south_y + $slice_height) * $database_units)}] $cluster_east [expr {round($north_y * $database_units)}]] \
  [list [expr {round(($west_x + $slice_width) * $database_units)}] $slice_bottom [expr {round($east_x * $database_units)}] $slice_top] \
  [list $cluster_west $slice_top $cluster_east [expr {round(($die_height - $row_margin) * $database_units)}]]]
foreach box $channel_boxes {
  set channel [odb::dbBlockage_create $block {*}$box]
  $channel setMaxDensity $channel_density
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in the scan flops
source flow/scripts/scan_swap.tcl

# Place the pins
source flow/$level/pins.tcl

source flow/scripts/save.tcl
