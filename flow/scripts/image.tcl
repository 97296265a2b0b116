# Layout picture

set level $::env(LAYOUT_LEVEL)
set def_file $::env(LAYOUT_DEF)
set image_file $::env(LAYOUT_IMAGE)
set build_root [expr {[info exists ::env(LAYOUT_BUILD)] ? $::env(LAYOUT_BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_view slow
source flow/$level/views.tcl

# Read the abstracts and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $kit_macros {
  read_lef $platform/lef/$macro.lef
}
foreach abstract $block_abstracts {
  read_lef $abstract
}
read_def $def_file

# Draw the cells, macros and pins, and the signal and clock wiring of a
# routed level without the power grid, which would hide it
set wiring [expr {[info exists ::env(LAYOUT_IMAGE_WIRING)] && $::env(LAYOUT_IMAGE_WIRING)}]
set controls [list "Nets/*" $wiring "Nets/Power" false "Nets/Ground" false "Instances/*" true "Blockages/*" true]

# Route a placed level on the gcell grid, as its global-route stage does,
# and draw the routing congestion over it
if {[info exists ::env(LAYOUT_IMAGE_CONGESTION)] && $::env(LAYOUT_IMAGE_CONGESTION)} {
  source flow/$level/place.tcl
  source flow/$level/clock_tree.tcl
  source flow/$level/route.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion {*}$global_route_options
  gui::set_heatmap Routing rebuild
  lappend controls "Heat Maps/Routing Congestion" true
}

set options {}
foreach {control value} $controls {
  lappend options -display_option [list $control $value]
}
set resolution [expr {[info exists ::env(LAYOUT_IMAGE_RESOLUTION)] ? $::env(LAYOUT_IMAGE_RESOLUTION) : 0.2}]
save_image {*}$options -resolution $resolution $image_file
