# Placement repeaters removed

# Return the instance that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hand the loads of each listed inverter back to the net ahead of the
# inverter that drives it, and drop that one too once nothing reads it
proc remove_inverter_pairs {names} {
  global block
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $input]
    if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} {
      continue
    }
    set source [[$driver findITerm A] getNet]
    if {$source eq "NULL" || [$source getSigType] eq "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $source
    }
    incr removed
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $input
      incr removed
    }
  }
  return $removed
}

# Find the repeaters that timing-driven placement put in while the cells
# were still heaped, on paths that now keep ample slack. Most stand on short
# nets far from any limit, as inverter pairs or single buffers. Repair on the
# legal placement rebuilds those that slew and load need.
estimate_parasitics -placement
set buffers {}
set inverters {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[get_property [get_pins [$inst getName]/Y] slack_max] <= $repeater_slack} {
    continue
  }
  if {[string match BUF* $master]} {
    lappend buffers [$inst getName]
  } elseif {[string match INV* $master]} {
    lappend inverters [$inst getName]
  }
}

# Remove them, inverters in pairs
set removed_inverters [remove_inverter_pairs $inverters]
if {[llength $buffers] > 0} {
  remove_buffers [get_cells $buffers]
}
puts "placement repeaters: [llength $buffers] buffers and $removed_inverters inverters removed on paths with over $repeater_slack ps of slack"
