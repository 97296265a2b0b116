# Floorplan stage

set stage floorplan
set previous_stage synth
source flow/scripts/open.tcl
source flow/scripts/scan_cells.tcl

# Set the outline and place the macros
source flow/$level/floorplan.tcl

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in the scan flops
source flow/scripts/scan_swap.tcl

# Place the pins
source flow/$level/pins.tcl

source flow/scripts/save.tcl
