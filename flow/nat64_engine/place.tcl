# Top placement settings

set signal_layers M2-M7
set placement_density 0.6

# Bound what placement and repair may add to the starting utilization
set utilization_ceiling 0.70
