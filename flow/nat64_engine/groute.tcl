# Top channels for the route estimate

# Find the slices' corners
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set box [[$block findInst $name] getBBox]
  set corners($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($database_units)}}]
}
lassign $corners(u_slice0) northwest_x1 northwest_y1 northwest_x2 northwest_y2
lassign $corners(u_slice1) northeast_x1 northeast_y1 northeast_x2 northeast_y2
lassign $corners(u_slice2) southwest_x1 southwest_y1 southwest_x2 southwest_y2

# Cut the north and horizontal channels across their middles above the west
# slices, and the vertical channel across its middle beside the NE slice
set north_x [expr {($northwest_x1 + $northwest_x2) / 2}]
set vertical_y [expr {($northeast_y1 + $northeast_y2) / 2}]
set channel_cuts [list \
  north [list $north_x $northwest_y2 $north_x $die_height] \
    [list $northwest_x1 $northwest_y2 $die_width $die_height] \
  horizontal [list $north_x $southwest_y2 $north_x $northwest_y1] \
    [list $southwest_x1 $southwest_y2 $die_width $northwest_y1] \
  vertical [list $northwest_x2 $vertical_y $northeast_x1 $vertical_y] \
    [list $northwest_x2 $southwest_y1 $northeast_x1 $northeast_y2]]

# Count the channels' nets by the slice that they reach
set channel_blocks {u_slice0 u_slice1 u_slice2 u_slice3}
