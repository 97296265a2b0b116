# Slice placement settings

set signal_layers M2-M6
set placement_density uniform

# Bound what placement and repair may add to the starting utilization
set utilization_ceiling 0.70
