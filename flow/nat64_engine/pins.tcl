# Top pins

set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M3 M5}

# Bring the core clock in at the northeast corner, in the north channel
set clock_y [expr {$die_height - $north_channel / 2}]
place_pin -pin_name core_clk -layer M4 -location [list $die_width $clock_y] -force_to_die_boundary

# Put the streams on the south edge at the band's south end
set stream_pins [get_ports {in_* out_*}]
set_io_pin_constraint -pin_names $stream_pins -region [format "bottom:%.3f-%.3f" 1.0 [expr {$west_x - 1.0}]]

# Put the register slave, the fabric clock, resets, test pins and the top's
# own chains on the west edge above the macros
set west_pins [get_ports {ahb_* fabric_clk fabric_rst_n core_rst_n scan_en test_mode}]
for {set index 16} {$index < 24} {incr index} {
  lappend west_pins {*}[get_ports [list "scan_in\[$index\]" "scan_out\[$index\]"]]
}
set west_from [expr {$bitmap_y + $bitmap_height + 2.0}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $west_from [expr {$die_height - 2.0}]]

# Put each slice's chain ends on the edge nearest its scan pins, which stand
# at the slice's north end: above the north slices, on the west edge below
# the reverse map for the south-west slice, and in the vertical channel's
# mouth on the south edge for the south-east slice
set south_top [expr {$south_y + $slice_height}]
set chain_regions [list \
  0 [format "top:%.3f-%.3f" [expr {$west_x + 1.0}] [expr {$west_x + 40.0}]] \
  4 [format "top:%.3f-%.3f" [expr {$east_x - $vertical_channel + 1.0}] [expr {$east_x + 28.0}]] \
  8 [format "left:%.3f-%.3f" 2.0 [expr {$map_y - 2.0}]] \
  12 [format "bottom:%.3f-%.3f" [expr {$west_x + $slice_width + 1.0}] [expr {$east_x - 1.0}]]]
foreach {first region} $chain_regions {
  set chain_pins {}
  for {set index $first} {$index < $first + 4} {incr index} {
    lappend chain_pins {*}[get_ports [list "scan_in\[$index\]" "scan_out\[$index\]"]]
  }
  set_io_pin_constraint -pin_names $chain_pins -region $region
}

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -corner_avoidance 1.0

# Put every signal pin back where release 1.1 placed it, so that the
# engine's abstract stands for the chip's floorplan. The placer above orders
# pins by the netlist's connections, and the netlist follows the slice's
# timing views, which change with each slice layout.
set frozen_file [open flow/nat64_engine/frozen_pins.tsv]
set frozen 0
foreach line [split [read $frozen_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "frozen pin $name is not a port"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  incr frozen
}
close $frozen_file
puts "pins: $frozen placed as frozen"
