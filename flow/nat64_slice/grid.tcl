# Slice power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay M1 rails and M5 and M6 straps, with the M6 straps as the supply pins
set strap_pitch 10.8
set supply_pin_layer M6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch -offset 2.7 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the macros' M4 pins from the M5 straps above them
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report [file join $stage_folder failed_vias.rpt]
