# Top power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay M1 and M2 rails and M5 straps in the band and the channels. An M1 rail
# has about 70 ohm/um, so an M2 rail runs on each one. M6 gets no straps,
# which leaves its tracks to the channels' buses.
set strap_pitch 5.4
set supply_pin_layer M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -offset 2.7 -snap_to_grid

# Lay the M8 and M9 mesh under the chip's bumps, which stand 50 um apart for
# each net, with the nets 25 um apart in both directions. Nine straps of a
# net to a bump pitch put every bump on a crossing of its own net's straps,
# and at 1.75 um they keep the 1 um that the kit asks between wide straps.
set bump_pitch 50.0
set bump_offset 5.0
set mesh_pitch [expr {$bump_pitch / 9}]
set mesh_width 1.75
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $bump_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $bump_offset -starts_with POWER

# Join the layers. Every via stack through V6 and V8 spreads its cuts to the
# spacing that the kit's rules ask of those two cut layers. The kit also
# allows no M6 pad taller and no M7 pad wider than 0.64 um, so a stack from
# an M5 strap takes at most five rows of cuts, and one onto a slice's pin at
# most two columns.
set cut_pitch {0.34 0.114}
set strap_rows 5
set pin_columns 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $strap_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# Drop vias from the M9 straps through M7 onto the slices' M6 pins
define_pdn_grid -name slices -macro -cells nat64_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch $cut_pitch -max_columns $pin_columns

# Reach the reverse map's M4 pins from the M5 straps above it
define_pdn_grid -name map -macro -cells fakeram7_256x256 -voltage_domains CORE
add_pdn_connect -grid map -layers {M4 M5}

# Give the park and bitmap register files M5 straps of their own, 1.2 um
# apart for each net, and take them up to the mesh. Each draws about 6 mW on
# 8.4 um of width, and with the band's straps alone the park's pins saw up
# to 37 mV of drop.
define_pdn_grid -name files -macro -cells fakeregfile_64x64 -voltage_domains CORE
add_pdn_stripe -grid files -layer M5 -width 0.12 -pitch 1.2 -offset 0.6
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $strap_rows

pdngen -failed_via_report [file join $stage_folder failed_vias.rpt]

# List the feed points of the bumps. A bump lands on a pad of about 16 um,
# which joins every crossing of its net's straps under it, so each crossing
# under the pad is a feed point.
set bump_pad 16.0
set reach [expr {int(floor(($bump_pad - $mesh_width) / 2 / $mesh_pitch))}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($database_units)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($database_units)}]
set feeds(VDD) {}
set feeds(VSS) {}
for {set x $bump_offset} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  for {set y $bump_offset} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    set bumps [list VDD $x $y]
    if {$x + $bump_pitch / 2 < $die_width && $y + $bump_pitch / 2 < $die_height} {
      lappend bumps VSS [expr {$x + $bump_pitch / 2}] [expr {$y + $bump_pitch / 2}]
    }
    foreach {net bump_x bump_y} $bumps {
      for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
          set feed_x [expr {$bump_x + $i * $mesh_pitch}]
          set feed_y [expr {$bump_y + $j * $mesh_pitch}]
          if {$feed_x - $mesh_width / 2 >= 0 && $feed_x + $mesh_width / 2 <= $die_width
              && $feed_y - $mesh_width / 2 >= $core_bottom && $feed_y + $mesh_width / 2 <= $core_top} {
            lappend feeds($net) [format "%.3f %.3f" $feed_x $feed_y]
          }
        }
      }
    }
  }
}

# Write the points for the sign-off configuration, three to a line
set text "# Feed points of the top's supply bumps, written by flow/nat64_engine/grid.tcl\n\[power\]\n"
foreach net {VDD VSS} {
  append text "sources.$net = \[\n"
  foreach {first second third} $feeds($net) {
    set line "  "
    foreach point [list $first $second $third] {
      if {$point ne ""} {
        append line [format {["M9", %s, %s], } {*}$point]
      }
    }
    append text [string trimright $line] "\n"
  }
  append text "\]\n"
}
set handle [open [file join $stage_folder bumps.toml] w]
puts -nonewline $handle $text
close $handle
puts "bumps: [llength $feeds(VDD)] VDD and [llength $feeds(VSS)] VSS feed points"

# Stop when the sign-off configuration feeds the grid elsewhere
set sources_file signoff/nat64_engine.bumps.toml
set committed {}
if {[file exists $sources_file]} {
  set handle [open $sources_file]
  set committed [read $handle]
  close $handle
}
if {$committed ne $text} {
  error "$sources_file differs from the grid's bumps; copy [file join $stage_folder bumps.toml] over it"
}
