# Clock latency figures

# Return the latency of each pin at the slow and the fast corner of the
# session, without the 5% derates: the late arrival comes from the slowest
# corner and the early one from the fastest
proc clock_latencies {pins} {
  set latencies {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late ne "" && $early ne ""} {
      lappend latencies [list [get_full_name $pin] [expr {$late / 1.05}] [expr {$early / 0.95}]]
    }
  }
  return $latencies
}

# Sum a list of latencies into its lowest, mean and highest figures at a corner
proc latency_range {latencies index} {
  set values [lmap entry $latencies {lindex $entry $index}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Return the earliest and latest register of a block behind its clock pin,
# the shortest and longest tree paths that its Liberty view gives, in ps
proc block_insertion_range {library_file pin_name} {
  set handle [open $library_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin_name)" $text]
  }
  if {$start < 0} {
    return {0.0 0.0}
  }
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {values\(\"([-0-9.eE]+)} $text -> value]} {
      return {0.0 0.0}
    }
    lappend paths $value
  }
  set scale 1000.0
  if {[regexp {time_unit\s*:\s*\"?1ps} $text]} {
    set scale 1.0
  }
  return [lmap path $paths {expr {$scale * $path}}]
}

# Return a block's own insertion delay at a clock pin, the mean of its
# earliest and latest register, in ps
proc block_insertion {library_file pin_name} {
  lassign [block_insertion_range $library_file $pin_name] shortest longest
  return [expr {($shortest + $longest) / 2}]
}
