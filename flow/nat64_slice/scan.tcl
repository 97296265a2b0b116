# Slice scan chains

set scan_domains {core_clk {0 1 2 3}}
set scan_passes {}
set chain_limit 1500
set stitch_column 5.0
set synchronizer_first_stage {*first_stage*}

# Bound each net of the scan enable's buffer tree
set scan_enable_fanout 64
