# Top scan chains

set scan_domains {core_clk {16 17 18 19 20 21 22} fabric_clk {23}}
set chain_limit 1500
set stitch_column 10.0
set synchronizer_first_stage {*first_stage*}

# Pass chains 4k to 4k+3 through slice k
set scan_passes {}
for {set slice_index 0} {$slice_index < 4} {incr slice_index} {
  for {set port 0} {$port < 4} {incr port} {
    lappend scan_passes [list [expr {4 * $slice_index + $port}] u_slice$slice_index $port]
  }
}

# Bound each net of the scan enable's buffer tree
set scan_enable_fanout 64
