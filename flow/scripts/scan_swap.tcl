# Scan flop swap

# The scan input first loops back to the flop's own output, which keeps every
# pin driven until the chains are stitched by location.
source flow/scripts/scan_cells.tcl
set database [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "the netlist has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# List the flops to swap and those that have no scan twin
set plain_flops {}
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF[HL]QN?x[0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend unscannable [$inst getName]
    }
    continue
  }
  lappend plain_flops [list $inst $base $flavor]
}
if {[llength $unscannable] > 0} {
  error "flops without a scan twin: [lrange $unscannable 0 9]"
}

# Replace each flop and keep its name, place and nets
set inverted 0
foreach entry $plain_flops {
  lassign $entry inst base flavor
  lassign [dict get $scan_masters $base] scan_base output_pin
  set scan_master [$database findMaster ${scan_base}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation $x $y
  $scan_inst setOrient $orientation
  $scan_inst setPlacementStatus $status
  [$scan_inst findITerm D] connect [dict get $nets D]
  [$scan_inst findITerm CLK] connect [dict get $nets CLK]
  [$scan_inst findITerm SE] connect $scan_enable_net

  # Restore the Q polarity with an inverter
  if {$output_pin eq "Q"} {
    set output_net [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_inst findITerm QN] connect $output_net
    if {[dict exists $nets Q]} {
      set inverter [odb::dbInst_create $block [$database findMaster INVx2_ASAP7_75t_$flavor] ${name}_scan_q]
      [$inverter findITerm A] connect $output_net
      [$inverter findITerm Y] connect [dict get $nets Q]
    }
    incr inverted
  } elseif {[dict exists $nets QN]} {
    [$scan_inst findITerm QN] connect [dict get $nets QN]
  } else {
    [$scan_inst findITerm QN] connect [odb::dbNet_create $block ${name}_scan_qn]
  }
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
}
puts "scan swap: [llength $plain_flops] flops swapped, $inverted with an output inverter"
