# Top power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay M1 rails and M5 straps in the band and the channels. M6 gets no straps,
# which leaves its tracks to the channels' buses.
set strap_pitch 10.8
set supply_pin_layer M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -offset 2.7 -snap_to_grid

# Lay the M8 and M9 mesh. With 10 um between straps of one net and the
# other net halfway between, the bump points of each net (50 um apart, the
# nets 25 um apart in both directions) all fall on straps of their own net.
set mesh_pitch 10.0
set mesh_offset 5.0
set mesh_width 1.6
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER

# Join the layers. Every via stack through V6 and V8 spreads its cuts to the
# spacing that the kit's rules ask of those two cut layers.
set cut_pitch {0.34 0.114}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# Drop vias from the M9 straps through M7 onto the slices' M6 pins
define_pdn_grid -name slices -macro -cells nat64_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch $cut_pitch

# Reach the top's macros' M4 pins from the M5 straps above them
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeregfile_64x64} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report [file join $stage_folder failed_vias.rpt]

# List the bump points that stand for the chip's supply bumps
set bump_file [open [file join $stage_folder bumps.txt] w]
for {set x $mesh_offset} {$x < $die_width} {set x [expr {$x + 5 * $mesh_pitch}]} {
  for {set y $mesh_offset} {$y < $die_height} {set y [expr {$y + 5 * $mesh_pitch}]} {
    puts $bump_file [format "VDD\tM9\t%.3f\t%.3f" $x $y]
    if {$x + 2.5 * $mesh_pitch < $die_width && $y + 2.5 * $mesh_pitch < $die_height} {
      puts $bump_file [format "VSS\tM9\t%.3f\t%.3f" [expr {$x + 2.5 * $mesh_pitch}] [expr {$y + 2.5 * $mesh_pitch}]]
    }
  }
}
close $bump_file
