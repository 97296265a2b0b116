# Slice outline and macros

# Outline targets
set aspect_ratio 1.3
set target_utilization 0.53
set pin_channel 10.0
set macro_halo 1.0
set tap_distance 25

# The bucket macros stand at a height that is a step of both the rows
# (0.27 um) and the M4 tracks (0.048 um), so that their pins sit on tracks.
set macro_step 2.16
set site_width 0.054

# Sort the instances into macros and cells
set bucket_pairs {{u_src0 u_src1} {u_oth01 u_oth23} {u_src2 u_src3}}
set age_name u_age
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($database_units) ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Add the area that the scan swap will bring
set cell_area [expr {$cell_area + [scan_swap_growth $block]}]

# Find each macro by its instance name
foreach name [concat {*}$bucket_pairs $age_name] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $name, found [llength $found]"
  }
  set macro_inst($name) [lindex $found 0]
}
set bucket_master [$macro_inst(u_src0) getMaster]
set bucket_width [expr {[$bucket_master getWidth] / double($database_units)}]
set bucket_height [expr {[$bucket_master getHeight] / double($database_units)}]
set age_master [$macro_inst($age_name) getMaster]
set age_width [expr {[$age_master getWidth] / double($database_units)}]
set age_height [expr {[$age_master getHeight] / double($database_units)}]

# Stand the age macro upright in the south-west corner, pins facing east
# into the strip, where stage B addresses it, stage E writes its stamps and
# the scanner reads it. Turned on its side to fit the strip, its M4 pins
# would stand 0.024 um apart, closer than the pad of a via from above, and
# the router leaves shorts at every pin. Upright it rises above the strip
# into the west column beside the bucket macros, whose gap must hold the
# wiring of its upper pins. The gap at the west edge keeps the clock pin's
# way out.
set age_gap 0.54
set age_column [expr {2 * $macro_halo + 2.0}]

# Pairs of bucket macros stand back to back with the M4 spacing of wide
# metal between them, since their M4 obstructions cover them whole
set pair_gap 0.072
set macro_row_width [expr {6 * $bucket_width + 3 * $pin_channel + 2 * $pair_gap}]
set least_width [expr {$age_gap + $age_width + $age_column + $macro_row_width + 4 * $site_width}]

# Derive the outline from the cell area. The height is set by the strip
# below the macros, in whole macro steps, and the width then gives the area,
# unless the macro row and the age macro need more. The gap of 0.24 um above
# the macros puts the core's top on a row and is too low for a row of its
# own.
set row_margin 0.27
set north_gap 0.24
set core_needed [expr {$macro_area + $cell_area / $target_utilization}]
set ideal_height [expr {(2 * $row_margin * $aspect_ratio + sqrt((2 * $row_margin * $aspect_ratio) ** 2 + 4 * $aspect_ratio * $core_needed)) / (2 * $aspect_ratio)}]
set macro_y [expr {max(4, round(($ideal_height - $bucket_height - $north_gap - $row_margin) / $macro_step)) * $macro_step}]
set die_height [expr {$macro_y + $bucket_height + $north_gap + $row_margin}]
set core_height [expr {$die_height - 2 * $row_margin}]
set die_width [expr {ceil(max($core_needed / $core_height, $least_width) / $site_width) * $site_width}]
puts [format "slice outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (%.3f:1), core height %.3f um, utilization %.1f%%, least width %.3f um" \
  $cell_area $macro_area $die_width $die_height [expr {$die_width / $die_height}] $core_height \
  [expr {100 * $cell_area / ($die_width * $core_height - $macro_area)}] $least_width]

# Keep one row of margin at the south and north edges, so that no rail or
# implant of the edge rows lies outside the die
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_margin $die_width [expr {$die_height - $row_margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the bucket pairs from the east edge, pins facing the shared channel
set right_edge $die_width
foreach pair [lreverse $bucket_pairs] {
  lassign $pair west_name east_name
  set east_x [expr {floor(($right_edge - $bucket_width) / $site_width) * $site_width}]
  if {$right_edge < $die_width && $right_edge - $east_x - $bucket_width < $pair_gap} {
    set east_x [expr {floor(($right_edge - $bucket_width - $pair_gap) / $site_width) * $site_width}]
  }
  set west_x [expr {floor(($east_x - $pin_channel - $bucket_width) / $site_width) * $site_width}]
  place_macro -macro_name [$macro_inst($east_name) getName] -location [list $east_x $macro_y] -orientation R0 -exact
  place_macro -macro_name [$macro_inst($west_name) getName] -location [list $west_x $macro_y] -orientation MY -exact
  set right_edge $west_x
}

# Put the age macro's pin centres 0.012 um west of an M5 track. A via from
# above then lands on each pin with its M4 pad 0.072 um clear of the
# macro's M4 obstruction, which a pad centred on the pin would break. Its
# foot stands on an M4 track, which puts every pin on one.
set track_pitch 0.048
set pin_inset 0.012
set pin_column [expr {ceil(($age_gap + $age_width - $pin_inset) / $track_pitch - 1e-6) * $track_pitch}]
set age_x [expr {$pin_column - $age_width + $pin_inset}]
set age_y [expr {ceil($row_margin / $track_pitch - 1e-6) * $track_pitch}]
set column_width [expr {[[$macro_inst(u_src0) getBBox] xMin] / double($database_units) - $age_x - $age_width}]
if {$column_width < $age_column} {
  error "the age macro leaves $column_width um beside the bucket macros, under $age_column um"
}
place_macro -macro_name [$macro_inst($age_name) getName] -location [list $age_x $age_y] -orientation MY -exact
set age_top [expr {$age_y + $age_height}]
puts [format "age macro: upright at %.3f, %.3f um, top at %.3f um, %.3f um from the bucket macros" \
  $age_x $age_y $age_top $column_width]

# Fix the macros
foreach name [array names macro_inst] {
  $macro_inst($name) setPlacementStatus FIRM
}

# Hold the pin channels at part density for the stage C registers
set channel_density 50
foreach pair $bucket_pairs {
  lassign $pair west_name east_name
  set west_box [$macro_inst($west_name) getBBox]
  set east_box [$macro_inst($east_name) getBBox]
  set channel [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $channel setMaxDensity $channel_density
}
