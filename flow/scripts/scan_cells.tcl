# Scan flop twins

# Each plain flop has the scan flop of the same clock edge and drive. SDFH
# and SDFL give only QN, so a flop with a Q output needs an inverter behind
# it to keep its polarity.
set scan_masters {
  DFFHQNx1 {SDFHx1 QN} DFFHQNx2 {SDFHx2 QN} DFFHQNx3 {SDFHx3 QN} DFFHQx4 {SDFHx4 Q}
  DFFLQNx1 {SDFLx1 QN} DFFLQNx2 {SDFLx2 QN} DFFLQNx3 {SDFLx3 QN} DFFLQx4 {SDFLx4 Q}
}

# Sum the area that the swap adds to a block
proc scan_swap_growth {block} {
  global scan_masters
  set database [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF[HL]QN?x[0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavor]} {
      continue
    }
    lassign [dict get $scan_masters $base] scan_base output_pin
    set scan_master [$database findMaster ${scan_base}_ASAP7_75t_$flavor]
    set added [expr {[$scan_master getWidth] - [$master getWidth]}]
    if {$output_pin eq "Q"} {
      incr added [[$database findMaster INVx2_ASAP7_75t_$flavor] getWidth]
    }
    set growth [expr {$growth + $added * [$master getHeight] / double($units) ** 2}]
  }
  return $growth
}
