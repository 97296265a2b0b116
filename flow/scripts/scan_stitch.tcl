# Scan stitching by location

source flow/$level/scan.tcl

# Return the clock port that drives a flop, through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return the load pin that a constant reaches through port buffers, or the port
proc tied_load {bterm} {
  set net [$bterm getNet]
  set load $bterm
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $load
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return $load
    }
    set load [$inst findITerm A]
    if {$load eq "NULL"} {
      error "scan output [$bterm getName] is driven by [$inst getName], not by a constant"
    }
    set net [$load getNet]
  }
  error "scan output [$bterm getName] has too deep a driver"
}

# Tell whether a net is driven from another net through repeaters alone
proc buffered_from {net source} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {$net eq $source} {
      return 1
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [regexp {^(BUF|INV)} [[[$candidate getInst] getMaster] getName]]} {
        set next [[[$candidate getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Join a load pin or an output port to a new driving net, and drop dead ties
proc reconnect {load net} {
  set old_net [$load getNet]
  $load disconnect
  $load connect $net
  if {$old_net eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$old_net getBTerms]]
  if {$loads == 0} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
}

# Sort the scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_domains $clock]} {
    error "scan flop [$inst getName] is clocked by '$clock', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
}

# Cut each domain into bands of equal count and snake through each band
set band_column [expr {round($stitch_column * $database_units)}]
set chain_report {}
dict for {clock chains} $scan_domains {
  set flops [lsort -integer -index 2 [dict get $flops_by_clock $clock]]
  set count [llength $flops]
  set chain_count [llength $chains]
  # Stitch an overfull domain all the same, so that placement and timing go
  # on; the floorplan check fails on every chain over the limit
  if {$count > $chain_count * $chain_limit} {
    puts "scan chains: $count flops on $clock do not fit in $chain_count chains of $chain_limit"
  }
  for {set band 0} {$band < $chain_count} {incr band} {
    set first [expr {$band * $count / $chain_count}]
    set last [expr {($band + 1) * $count / $chain_count - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set column [expr {$x / $band_column}]
      set rank [expr {$column % 2 ? -$y : $y}]
      lappend ordered [list $inst $column $rank]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set chain [lmap flop $ordered {lindex $flop 0}]

    # Keep a synchronizer's first stage off the end of the chain
    for {set position [expr {[llength $chain] - 1}]} {$position > 0} {incr position -1} {
      if {![string match $synchronizer_first_stage [[lindex $chain $position] getName]]} {
        break
      }
    }
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]

    # Wire the chain from its scan input to its scan output
    set index [lindex $chains $band]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous_net
    }
    foreach inst $chain {
      reconnect [$inst findITerm SI] $previous_net
      set previous_net [[$inst findITerm QN] getNet]
    }
    reconnect [tied_load $scan_out] $previous_net
    lappend chain_report [list $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts "scan chain $index: $clock, [llength $chain] flops[expr {[llength $chain] > $chain_limit ? ", over the limit of $chain_limit" : ""}]"
  }
}

# Pass the chains of the hardened blocks between their ports, where the
# netlist does not join them already
foreach pass $scan_passes {
  lassign $pass index block_name block_index
  set block_inst [$block findInst $block_name]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set in_iterm [$block_inst findITerm "scan_in\[$block_index\]"]
  if {![buffered_from [$in_iterm getNet] $in_net]} {
    reconnect $in_iterm $in_net
  }
  set out_iterm [$block_inst findITerm "scan_out\[$block_index\]"]
  set out_net [$out_iterm getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "${block_name}_scan_out_$block_index"]
    $out_iterm connect $out_net
  }
  if {![buffered_from [$scan_out getNet] $out_net]} {
    reconnect [tied_load $scan_out] $out_net
  }
  lappend chain_report [list $index $block_name 0 "scan_in\[$block_index\]" "scan_out\[$block_index\]"]
  puts "scan chain $index: through $block_name"
}

# Write the chain map
set map_file [open [file join $stage_folder scan_chains.txt] w]
foreach row [lsort -integer -index 0 $chain_report] {
  puts $map_file [join $row "\t"]
}
close $map_file
