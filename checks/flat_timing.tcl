# Setup and hold of a flat level

source checks/flat_design.tcl
set output_file $::env(CHECK_OUTPUT)
set report_file [file rootname $output_file].paths.txt

# Name the part of the hierarchy that a path point sits in
proc part {point} {
  set name [get_full_name $point]
  if {[regexp {^(u_slice[0-9]+)/} $name -> instance]} {
    return $instance
  }
  return top
}

# Sort a path by where it starts and ends
proc path_class {path} {
  set from [part [get_property $path startpoint]]
  set to [part [get_property $path endpoint]]
  if {$from eq $to} {
    return [expr {$from eq "top" ? "top" : "slice"}]
  }
  if {$from eq "top"} {
    return "top to slice"
  }
  if {$to eq "top"} {
    return "slice to top"
  }
  return "slice to slice"
}

set handle [open $output_file w]
puts $handle "# check\tfigure\tvalue"
set report [open $report_file w]
close $report

foreach {check delay} {setup max hold min} {
  # Sum every failing endpoint
  set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }

  # Take the worst endpoints of each path group for the worst slack by part
  set worst_paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $worst_paths] == 0} {
    error "no $check path found"
  }
  set worst [get_property [lindex $worst_paths 0] slack]
  set classes [dict create]
  foreach path $worst_paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set class [path_class $path]
    if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
      dict set classes $class [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $handle [format "%s\tworst_ps\t%.2f" $check $worst]
  puts $handle [format "%s\ttotal_ps\t%.2f" $check $total]
  puts $handle [format "%s\tfailing\t%d" $check [llength $failing]]
  dict for {class figures} $classes {
    lassign $figures slack start end
    puts $handle [format "%s\tclass\t%s\t%.2f\t%s\t%s" $check $class $slack $start $end]
  }

  # Keep the worst paths for the reader
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 20 -format end -digits 1
    report_checks -path_delay $delay -group_path_count 1 -fields {slew capacitance fanout} -digits 1
  }
  set report [open $report_file a]
  puts $report "==== $check"
  puts $report $text
  close $report
}

# Note every loaded net without parasitics
set unannotated [unannotated_drivers [file rootname $output_file].unannotated.txt]
puts $handle "all\tunannotated\t[llength $unannotated]\t[lindex $unannotated 0]"
puts $handle "# end"
close $handle
puts "flat timing: figures in $output_file, paths in $report_file"
