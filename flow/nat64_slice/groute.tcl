# Slice channels for the route estimate

# Cut each pin channel across its mouth, below the macros
set channel_cuts {}
foreach {name west_pattern east_pattern} {src01 u_src0 u_src1 oth u_oth01 u_oth23 src23 u_src2 u_src3} {
  set west_box [[$block findInst $west_pattern.u_macro] getBBox]
  set east_box [[$block findInst $east_pattern.u_macro] getBBox]
  set x1 [expr {[$west_box xMax] / double($database_units)}]
  set x2 [expr {[$east_box xMin] / double($database_units)}]
  set y1 [expr {[$west_box yMin] / double($database_units)}]
  set y2 [expr {[$west_box yMax] / double($database_units)}]
  lappend channel_cuts $name [list $x1 $y1 $x2 $y1] [list $x1 $y1 $x2 $y2]
}
set channel_blocks {}
