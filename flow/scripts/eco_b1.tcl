# Revision B1 on spare cells

set stage b1
set previous_stage [expr {[info exists ::env(ECO_BASE_STAGE)] ? $::env(ECO_BASE_STAGE) : "eco"}]
set timing_corners {SS FF}
set clock_tree_built 1
source flow/scripts/open.tcl
source flow/$level/eco.tcl
set work_folder [file join $stage_folder work]
file mkdir $work_folder

# Find the spares: the loads of each spare tie cell's net whose outputs
# are open. Leave out the spares whose pins the router cannot reach
# cleanly once three or more new nets meet there, which left end-of-line
# markers on M2 each time that they were taken (runs/eco_b1_2).
set spare_avoid {spare_g0001_ao22 spare_g0010_ao22 spare_g0030_ao22}
set spares [dict create]
set spare_ties [dict create]
foreach tie [$block getInsts] {
  if {![string match spare_*_tie [$tie getName]]} {
    continue
  }
  foreach tie_iterm [$tie getITerms] {
    set net [$tie_iterm getNet]
    if {![$tie_iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    dict set spare_ties [$net getName] [$tie getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $tie} {
        continue
      }
      set open 1
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set open 0
        }
      }
      if {$open && [$inst getName] ni $spare_avoid} {
        set box [$inst getBBox]
        dict set spares [$inst getName] [list [[$inst getMaster] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName]]
      }
    }
  }
}
puts "eco b1: [dict size $spares] unused spares on [dict size $spare_ties] tie cells"
if {[dict size $spares] == 0} {
  error "eco b1: the database holds no spare cells"
}

# Write the base netlist, the cells' places and the spares for the patch
set base_netlist [file join $work_folder base.v]
set places_file [file join $work_folder places.tsv]
set spares_file [file join $work_folder spares.tsv]
write_verilog $base_netlist
set handle [open $places_file w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $handle "[$inst getName]\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]"
}
close $handle
set handle [open $spares_file w]
dict for {name fields} $spares {
  puts $handle [join [list $name {*}$fields] "\t"]
}
close $handle

# Time on sign-off's extraction of the base at both corners. A net that
# gains a pin is estimated anew, and a new net takes an estimate of its
# wire.
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner [file join $::env(ECO_PARASITICS) $timing_corner.spef]
}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
read_constraints
set_case_analysis 0 [get_ports scan_en]

# List the nets on paths of less than 100 ps of setup slack, which the
# patch taps only where no other net serves: a tap slows them, and B0's
# counter carry chain missed setup so (runs/eco_b1_2)
set critical_file [file join $work_folder critical_nets.txt]
set critical_nets [dict create]
set critical_paths [find_timing_paths -path_delay max -scenes SS -group_path_count 5000 -endpoint_path_count 1 -slack_max 100]
foreach path $critical_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq "" || [get_property $pin is_port]} {
      continue
    }
    set net [get_property $pin net]
    if {$net ne ""} {
      dict set critical_nets [string map {\\ ""} [get_full_name $net]] 1
    }
  }
}
set handle [open $critical_file w]
puts $handle [join [lsort [dict keys $critical_nets]] "\n"]
close $handle
puts "eco b1: [llength $critical_paths] paths under 100 ps of setup slack on [dict size $critical_nets] nets"

# Find the changed registers and their patch on the spares' functions
set patch_file [file join $work_folder patch.tsv]
if {![file exists $patch_file]} {
  set libraries {}
  foreach flavor $cell_flavors {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libraries [lindex [lsort [glob $library_folder/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
    }
    lappend libraries $library_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  exec $::env(ECO_PYTHON) flow/scripts/eco_patch.py --base $base_netlist --revised $::env(ECO_REVISED) \
    --liberty {*}$libraries --spares $spares_file --places $places_file --critical $critical_file \
    --output $patch_file.part >@ stdout 2>@ stderr
  file rename -force $patch_file.part $patch_file
}


proc sta_pin {inst_name pin_name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $inst_name]/$pin_name]
}

# Least hold slack at a pin over the corners, and setup slack at the slow one
proc pin_hold {pin} {
  global timing_corners
  set least 1e6
  foreach timing_corner $timing_corners {
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $timing_corner] 0]
    if {$path ne ""} {
      set least [expr {min($least, [get_property $path slack])}]
    }
  }
  return $least
}
proc pin_setup {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -scenes SS] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

# Take a spare: clear dont_touch on it and on its tie net, and free its
# inputs from the tie
proc take_spare {name} {
  global block spares spare_ties changed_nets journal
  set inst [$block findInst $name]
  if {[dict exists $spares $name]} {
    lappend journal [list spare $name [dict get $spares $name]]
    dict unset spares $name
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $spare_ties [$net getName]]} {
      $net setDoNotTouch 0
      dict set changed_nets [$net getName] 1
      lappend journal [list connect $iterm $net]
      $iterm disconnect
    }
  }
  return $inst
}

# Find the nearest unused spare of some masters
proc nearest_spare {masters x y} {
  global spares
  set best ""
  set best_distance 0
  dict for {name fields} $spares {
    lassign $fields master spare_x spare_y
    if {$master in $masters} {
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

proc connect_iterm {inst pin net} {
  global changed_nets journal
  set iterm [$inst findITerm $pin]
  lappend journal [list connect $iterm [$iterm getNet]]
  if {[$iterm getNet] ne "NULL"} {
    dict set changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets [$net getName] 1
}

proc create_net {name} {
  global block journal
  set net [odb::dbNet_create $block $name]
  lappend journal [list net $net]
  return $net
}

# Undo the edits of the journal back to a mark: connections, new nets and
# spares taken
proc undo_to {mark} {
  global journal spares
  foreach entry [lreverse [lrange $journal $mark end]] {
    switch [lindex $entry 0] {
      connect {
        lassign $entry kind iterm net
        $iterm disconnect
        if {$net ne "NULL"} {
          $iterm connect $net
        }
      }
      net {
        odb::dbNet_destroy [lindex $entry 1]
      }
      spare {
        lassign $entry kind name fields
        dict set spares $name $fields
      }
    }
  }
  set journal [lrange $journal 0 [expr {$mark - 1}]]
}

# Give a new net the wire of its pins' spread at 0.2 fF/um, until it is
# routed and extracted
proc estimate_wire {net} {
  global database_units
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] > 1} {
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($database_units)}]
    set_load [expr {0.2 * $length}] [get_nets [$net getName]]
  }
}

# Give the worst slew on each of some nets and the setup slack through
# its driver, at the slow corner
proc net_figures {net_names} {
  global block
  set figures [dict create]
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    set slew 0.0
    foreach iterm [$net getITerms] {
      set pin [sta_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      set value [get_property $pin slew_max]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
    set slack 1e6
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set value [get_property [sta_pin [[$driver getInst] getName] [[$driver getMTerm] getName]] slack_max]
      if {[string is double -strict $value]} {
        set slack $value
      }
    }
    dict set figures $net_name [dict create slew $slew slack $slack]
  }
  return $figures
}

proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# Find the pin of a net nearest a point
proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $pin_x $pin_y $distance]
    }
  }
  return [lrange $best 0 1]
}

# Read the patch
set gates [dict create]
set drives {}
set delay_masters {}
set handle [open $patch_file]
foreach line [split [string trim [read $handle]] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    gate {
      lassign $fields kind id register masters output_pin
      dict set gates $id [list $register [split $masters ,] $output_pin [lrange $fields 5 end]]
    }
    drive {
      lappend drives [lrange $fields 1 end]
    }
    delay {
      set delay_masters [split [lindex $fields 1] ,]
    }
  }
}
close $handle
puts "eco b1: patch of [llength $drives] registers on [dict size $gates] gates"

# Let the registers of the longest patches take the nearest spares first
set gate_counts [dict create]
dict for {id gate} $gates {
  dict incr gate_counts [lindex $gate 0]
}
set drives [lsort -decreasing -command {apply {{first second} {
  expr {[dict get $::gate_counts [lindex $first 0]] - [dict get $::gate_counts [lindex $second 0]]}
}}} $drives]
if {[llength $drives] == 0} {
  error "eco b1: the patch changes no register"
}

# Drive an existing net through one spare buffer where the patch taps it
# for three or more gates, or where a weak driver (x1 or less) stands far
# from the changed registers. A decode shared by every counter would
# otherwise take a wire to each spare group, and a register or hold buffer
# across the die a long wire. The buffer stands beside the registers, or
# beside the weak driver.
#
# A weak driver on a path of little setup slack also gets a buffer beside
# it where a spare one stands within 20 um, so that the path sees one
# buffer input instead of the patch's wires. B0's counter 9 carry chain
# missed setup by 73 ps through a full adder and an inverter loaded so
# (runs/eco_b1_3). Such nets go first, because few spare buffers stand
# near.
set changed_nets [dict create]
set journal {}
set used_spares {}
set tap_limit 3
set tap_reach [expr {30 * $database_units}]
set tap_index 0
set tap_nets {}
set taps [dict create]
dict for {id gate} $gates {
  foreach connection [lindex $gate 3] {
    set source [lindex [split $connection =] 1]
    if {![string match @* $source]} {
      dict lappend taps $source $id
    }
  }
}
set buffer_reach [expr {20 * $database_units}]
set tap_order [lsort -command {apply {{first second} {
  expr {[dict exists $::critical_nets $second] - [dict exists $::critical_nets $first]}
}}} [dict keys $taps]]
foreach source $tap_order {
  set ids [lsort -unique [dict get $taps $source]]
  set sum_x 0
  set sum_y 0
  foreach id $ids {
    set box [[$block findInst [lindex [dict get $gates $id] 0]] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $ids]}]
  set y [expr {$sum_y / [llength $ids]}]
  set weak_far 0
  set weak_critical 0
  set driver [[$block findNet $source] getFirstOutput]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set drive 1.0
    if {[regexp {x(p?)(\d+)} [[[$driver getInst] getMaster] getName] match fraction digits]} {
      set drive [expr {$fraction eq "p" ? "0.$digits" : $digits}]
    }
    if {$drive <= 1.0 && [dict exists $critical_nets $source]} {
      set weak_critical 1
      set x $driver_x
      set y $driver_y
    }
    if {$drive <= 1.0 && abs($driver_x - $x) + abs($driver_y - $y) > $tap_reach} {
      set weak_far 1
      set x $driver_x
      set y $driver_y
    }
  }
  if {[llength $ids] < $tap_limit && !$weak_far && !$weak_critical} {
    continue
  }
  set buffer_masters [lmap master [lsort -unique [lmap fields [dict values $spares] {lindex $fields 0}]] \
    {expr {[string match BUF* $master] ? $master : [continue]}}]
  lassign [nearest_spare $buffer_masters $x $y] spare distance
  if {$spare eq ""} {
    puts "eco b1: no spare buffer left for $source, which feeds [llength $ids] gates"
    continue
  }
  if {[llength $ids] < $tap_limit && !$weak_far && $distance > $buffer_reach} {
    puts [format "eco b1: the nearest spare buffer stands %.1f um from the weak driver of %s, which stays tapped" \
      [expr {$distance / double($database_units)}] $source]
    continue
  }
  set inst [take_spare $spare]
  set tap_net [create_net eco_b1_tap_[incr tap_index]]
  lappend tap_nets $tap_net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      connect_iterm $inst [[$iterm getMTerm] getName] [$block findNet $source]
    } elseif {[$iterm isOutputSignal]} {
      connect_iterm $inst [[$iterm getMTerm] getName] $tap_net
    }
  }
  foreach id $ids {
    lassign [dict get $gates $id] gate_register masters output_pin connections
    set connections [lmap connection $connections {
      lassign [split $connection =] pin from
      expr {$from eq $source ? "$pin=[$tap_net getName]" : $connection}
    }]
    dict set gates $id [list $gate_register $masters $output_pin $connections]
  }
  lappend used_spares [list $spare [[$inst getMaster] getName] [$inst getLocation] [$tap_net getName] "-" \
    [format %.1f [expr {$distance / double($database_units)}]]]
  puts "eco b1: $spare ([[$inst getMaster] getName]) drives $source again as [$tap_net getName] for [llength $ids] gates"
}

# Build each register's gates on the nearest spares, then check hold on its
# new path before the spares are committed, and mend a miss with the nearest
# spare delay cell that meets the margin
set gate_nets [dict create]
set net_index 0
set report {}
set patch_misses {}

# Buffer a tap only where a spare buffer stands within 20 um of the tapped
# net, since a farther one lengthens the net that it should spare
set slew_limit [sta::max_slew_check_limit]
set buffer_masters [lmap master [lsort -unique [lmap fields [dict values $spares] {lindex $fields 0}]] \
  {expr {[string match BUF* $master] ? $master : [continue]}}]
puts [format "eco b1: slew limit %.1f ps, setup %.1f ps before the patch" $slew_limit [worst_setup]]
foreach drive $drives {
  lassign $drive register data_pin old_net last
  set register_inst [$block findInst $register]
  set box [$register_inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set register_gates {}
  dict for {id gate} $gates {
    if {[lindex $gate 0] eq $register && ![dict exists $gate_nets $id]} {
      lappend register_gates $id
    }
  }
  set sources {}
  foreach id $register_gates {
    foreach connection [lindex [dict get $gates $id] 3] {
      set source [lindex [split $connection =] 1]
      if {![string match @* $source] && $source ni $sources} {
        lappend sources $source
      }
    }
  }

  # Build the patch, check it, and build it again where a tapped net broke
  # a limit: first with the gates that tap such nets moved to the spares
  # nearest the tap, so that the spare drives the long wire and not the
  # tapped net, then with a spare buffer at the tap where one stands near.
  # Keep the attempt of fewest misses.
  set before [net_figures $sources]
  set mark [llength $journal]
  set saved [list $gate_nets $used_spares $changed_nets $tap_index]
  set slew_count [sta::max_slew_violation_count]
  set capacitance_count [sta::max_capacitance_violation_count]
  set worst [worst_setup]
  set relocated {}
  set buffered {}
  set best ""
  set final 0
  for {set attempt 1} {1} {incr attempt} {
    set substitutes [dict create]
    foreach source $buffered {
      set source_net [$block findNet $source]
      lassign [nearest_pin $source_net $x $y] tap_x tap_y
      lassign [nearest_spare $buffer_masters $tap_x $tap_y] spare distance
      if {$spare eq "" || $distance > $buffer_reach} {
        continue
      }
      set inst [take_spare $spare]
      set tap_net [create_net eco_b1_tap_[incr tap_index]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          connect_iterm $inst [[$iterm getMTerm] getName] $source_net
        } elseif {[$iterm isOutputSignal]} {
          connect_iterm $inst [[$iterm getMTerm] getName] $tap_net
        }
      }
      dict set substitutes $source [$tap_net getName]
      lappend used_spares [list $spare [[$inst getMaster] getName] [$inst getLocation] [$tap_net getName] $register \
        [format %.1f [expr {$distance / double($database_units)}]]]
      puts [format "eco b1: %s (%s) drives %s again as %s for %s, %.1f um from the tap" $spare [[$inst getMaster] getName] \
        $source [$tap_net getName] $register [expr {$distance / double($database_units)}]]
    }

    # Pick the spares from the output back, each nearest to the spare of
    # the gate that it feeds, or to the tap of a moved net, so that a chain
    # of gates stays together
    set targets [dict create]
    set picks [dict create]
    foreach id [lreverse $register_gates] {
      lassign [dict get $gates $id] gate_register masters output_pin connections
      lassign [expr {[dict exists $targets $id] ? [dict get $targets $id] : [list $x $y]}] target_x target_y
      foreach connection $connections {
        set source [lindex [split $connection =] 1]
        if {$source in $relocated && ![dict exists $substitutes $source]} {
          lassign [nearest_pin [$block findNet $source] $x $y] target_x target_y
          break
        }
      }
      lassign [nearest_spare $masters $target_x $target_y] spare distance
      if {$spare eq ""} {
        error "eco b1: no unused spare of $masters left for $register"
      }
      lassign [lrange [dict get $spares $spare] 1 2] spare_x spare_y
      lappend journal [list spare $spare [dict get $spares $spare]]
      dict unset spares $spare
      dict set picks $id [list $spare $distance]
      foreach connection $connections {
        set source [lindex [split $connection =] 1]
        if {[string match @* $source] && ![dict exists $targets [string range $source 1 end]]} {
          dict set targets [string range $source 1 end] [list $spare_x $spare_y]
        }
      }
    }
    set new_nets [dict values $substitutes]
    foreach id $register_gates {
      lassign [dict get $gates $id] gate_register masters output_pin connections
      lassign [dict get $picks $id] spare distance
      set inst [take_spare $spare]
      set net [create_net eco_b1_[incr net_index]]
      lappend new_nets [$net getName]
      connect_iterm $inst $output_pin $net
      foreach connection $connections {
        lassign [split $connection =] pin source
        if {[dict exists $substitutes $source]} {
          set source [dict get $substitutes $source]
        }
        set source_net [expr {[string match @* $source] ? [dict get $gate_nets [string range $source 1 end]] : [$block findNet $source]}]
        if {$source_net eq "NULL"} {
          error "eco b1: no net $source in the database"
        }
        connect_iterm $inst $pin $source_net
      }
      dict set gate_nets $id $net
      lappend used_spares [list $spare [[$inst getMaster] getName] [$inst getLocation] [$net getName] $register \
        [format %.1f [expr {$distance / double($database_units)}]]]
      puts [format "eco b1: %s (%s) drives %s for %s, %.1f um from its target" $spare [[$inst getMaster] getName] [$net getName] \
        $register [expr {$distance / double($database_units)}]]
    }
    set last_net [dict get $gate_nets [string range $last 1 end]]
    connect_iterm $register_inst $data_pin $last_net
    foreach new_net $new_nets {
      estimate_wire [$block findNet $new_net]
    }
    foreach tap_net $tap_nets {
      estimate_wire $tap_net
    }

    # Check slew, load and setup at the slow corner over the whole design,
    # and find the tapped nets that broke a limit
    set misses {}
    set slew_misses [expr {[sta::max_slew_violation_count] - $slew_count}]
    set capacitance_misses [expr {[sta::max_capacitance_violation_count] - $capacitance_count}]
    set setup [pin_setup [sta_pin $register $data_pin]]
    set design_setup [worst_setup]
    if {$slew_misses > 0} {
      lappend misses "$slew_misses slew"
    }
    if {$capacitance_misses > 0} {
      lappend misses "$capacitance_misses load"
    }
    if {$setup < $eco_setup_margin} {
      lappend misses [format "setup %.1f ps at the data pin" $setup]
    }
    if {$design_setup < min($worst, $eco_setup_margin)} {
      lappend misses [format "design setup %.1f ps" $design_setup]
    }
    set score [expr {10.0 * max(0, $slew_misses + $capacitance_misses) + max(0.0, min($worst, $eco_setup_margin) - $design_setup)
      + max(0.0, $eco_setup_margin - $setup)}]
    set failing {}
    set after [net_figures $sources]
    foreach source $sources {
      if {![string match eco_b1_* $source] && ([dict get $after $source slew] > max($slew_limit, [dict get $before $source slew])
          || [dict get $after $source slack] < min($eco_setup_margin, [dict get $before $source slack]))} {
        lappend failing $source
      }
    }
    if {$final || [llength $misses] == 0} {
      break
    }
    puts [format "eco b1: attempt %d for %s misses %s, score %.1f (tapped nets over a limit: %s)" $attempt $register \
      [join $misses {, }] $score [expr {[llength $failing] ? $failing : "none"}]]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $relocated $buffered $attempt]
    }
    set to_move [lmap source $failing {expr {$source in $relocated ? [continue] : $source}}]
    set to_buffer [lmap source $failing {expr {$source in $buffered ? [continue] : $source}}]
    if {$attempt == 1 && [llength $to_move] > 0} {
      lappend relocated {*}$to_move
    } elseif {$attempt <= 2 && [llength $to_buffer] > 0} {
      lappend buffered {*}$to_buffer
    } elseif {[lindex $best 3] == $attempt} {
      break
    } else {
      lassign $best score relocated buffered
      set final 1
    }
    undo_to $mark
    lassign $saved gate_nets used_spares changed_nets tap_index
  }
  if {[llength $misses] > 0} {
    puts "eco b1: $register keeps [join $misses {, }]"
    lappend patch_misses [list $register $misses]
  }
  set pin [sta_pin $register $data_pin]
  set hold [pin_hold $pin]
  set setup [pin_setup $pin]
  set delay_spare ""
  if {$hold < $eco_hold_margin} {
    # Try the nearest spare of each delay master and keep the least delay
    # that meets the margin and setup
    set best ""
    foreach master $delay_masters {
      lassign [nearest_spare [list $master] $x $y] spare distance
      if {$spare eq ""} {
        continue
      }
      set inst [$block findInst $spare]
      set tie_iterm [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set tie_net [$tie_iterm getNet]
      set delayed [odb::dbNet_create $block eco_b1_trial]
      $inst setDoNotTouch 0
      $tie_iterm disconnect
      $tie_iterm connect $last_net
      [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $delayed
      [$register_inst findITerm $data_pin] disconnect
      [$register_inst findITerm $data_pin] connect $delayed
      set trial_hold [pin_hold $pin]
      set trial_setup [pin_setup $pin]
      puts [format "eco b1: %s (%s) on %s: hold %.1f ps, setup %.1f ps" $spare $master $register $trial_hold $trial_setup]
      if {$trial_hold >= $eco_hold_margin && $trial_setup >= $eco_setup_margin && ($best eq "" || $trial_setup > [lindex $best 1])} {
        set best [list $spare $trial_setup]
      }
      [$register_inst findITerm $data_pin] disconnect
      [$register_inst findITerm $data_pin] connect $last_net
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      $tie_iterm connect $tie_net
      $inst setDoNotTouch 1
      odb::dbNet_destroy $delayed
    }
    if {$best eq ""} {
      puts [format "eco b1: %s misses hold by %.1f ps and no spare delay cell mends it" $register [expr {$eco_hold_margin - $hold}]]
    } else {
      set delay_spare [lindex $best 0]
      set inst [take_spare $delay_spare]
      set net [odb::dbNet_create $block eco_b1_[incr net_index]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          connect_iterm $inst [[$iterm getMTerm] getName] $last_net
        } elseif {[$iterm isOutputSignal]} {
          connect_iterm $inst [[$iterm getMTerm] getName] $net
        }
      }
      connect_iterm $register_inst $data_pin $net
      set box [$inst getBBox]
      lappend used_spares [list $delay_spare [[$inst getMaster] getName] [$inst getLocation] [$net getName] $register \
        [format %.1f [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($database_units)}]]]
      set hold [pin_hold $pin]
      set setup [pin_setup $pin]
    }
  }
  lappend report [list $register $old_net $hold $setup $delay_spare]
  puts [format "eco b1: %s/%s now on the patch, hold %.1f ps, setup %.1f ps (estimate, new wires at 0.2 fF/um)" \
    $register $data_pin $hold $setup]
}

# Report the patch's figures over the design and the registers whose misses
# remain
puts [format "eco b1: after the patch %d slew and %d load misses, setup %.1f ps at the slow corner (estimate)" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [worst_setup]]
foreach miss $patch_misses {
  puts "eco b1: [lindex $miss 0] misses [join [lindex $miss 1] {, }]"
}

# Keep dont_touch on every spare left unused and on the tie nets of
# groups that the patch left alone
dict for {name fields} $spares {
  [$block findInst $name] setDoNotTouch 1
}
dict for {tie_net_name tie} $spare_ties {
  if {![dict exists $changed_nets $tie_net_name]} {
    [$block findNet $tie_net_name] setDoNotTouch 1
  }
}

# Write the patched database, the nets to route, the dont_touch marks and
# the spares taken
write_db [file join $work_folder patched.odb]
write_def [file join $work_folder patched.def]
set handle [open [file join $work_folder route_nets.txt] w]
puts $handle [join [lsort [dict keys $changed_nets]] "\n"]
close $handle
set handle [open [file join $work_folder dont_touch.txt] w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle "instance\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle "net\t[$net getName]"
  }
}
close $handle
set handle [open [file join $work_folder spares_used.tsv] w]
foreach used $used_spares {
  lassign $used name master location net register distance
  puts $handle [join [list $name $master [format %.3f [expr {[lindex $location 0] / double($database_units)}]] \
    [format %.3f [expr {[lindex $location 1] / double($database_units)}]] $net $register $distance] "\t"]
}
close $handle
puts "eco b1: [llength $used_spares] spares taken, [dict size $changed_nets] nets to route"
