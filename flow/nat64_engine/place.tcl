# Top placement settings

set signal_layers M2-M7
set placement_density 0.6

# Bound what placement and repair may add to the starting utilization
set utilization_ceiling 0.70

# Keep the placement's repeaters only on paths within 100 ps of failing,
# about 9% of the core clock's period
set repeater_slack 100

# Spare cells: groups at least this far apart along x plus y, found on
# samples of the free rows this far apart
set spare_pitch 46.0
set spare_sample 1.0
