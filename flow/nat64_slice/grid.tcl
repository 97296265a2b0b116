# Slice power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay M1 and M2 rails and M5 and M6 straps, with the M6 straps as the
# supply pins. An M1 rail has about 70 ohm/um, so an M2 rail runs on each
# one and each net's M5 straps stand 2.7 um apart. The rows in the pin
# channels end 1 um short of the bucket macros, and at twice the pitch a
# channel's clock buffers sat 5 um of rail from the nearest strap.
set strap_pitch 2.7
set supply_pin_layer M6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch [expr {2 * $strap_pitch}] -offset 0.5 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the bucket macros' M4 pins from the M5 straps above them
define_pdn_grid -name buckets -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_connect -grid buckets -layers {M4 M5}

# Give the age macro M5 straps of its own, 1.2 um apart for each net. It
# draws about 6 mW on 8.4 um of width, and one strap of a net over it left
# 11 mV of drop at its pins. The straps stop about 0.5 um short of its pin
# edge.
define_pdn_grid -name age -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid age -layer M5 -width 0.12 -pitch 1.2 -offset 0.6
add_pdn_connect -grid age -layers {M4 M5}
add_pdn_connect -grid age -layers {M5 M6}

pdngen -failed_via_report [file join $stage_folder failed_vias.rpt]

# Cut the supply pins into pieces about as long as the top's mesh pitch, so
# that the top's drop analysis draws the slice's current all along each
# strap, as its cells do
set supply_pin_piece 5.4
