# Stage timing reports

set report_folder [file join $stage_folder reports]
file mkdir $report_folder
if {![info exists parasitics]} {
  set parasitics -placement
}
if {$parasitics eq "extracted"} {
  read_extracted_parasitics [file join $stage_folder $level.spef]
} else {
  estimate_parasitics $parasitics
}

# Report the slack figures
report_wns -digits 1 > [file join $report_folder wns.txt]
report_tns -digits 1 > [file join $report_folder tns.txt]
report_worst_slack -min -digits 1 > [file join $report_folder hold.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_folder setup_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_folder electrical.txt]
check_setup -verbose > [file join $report_folder check_setup.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_folder hold_paths.txt]

# Report hold at each corner of the session
if {[info exists timing_corners] && [llength $timing_corners] > 1} {
  foreach timing_corner $timing_corners {
    set path [lindex [find_timing_paths -path_delay min -scenes $timing_corner -group_path_count 1] 0]
    if {$path ne ""} {
      puts [format "hold at %s: %.1f ps, %s -> %s" $timing_corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Sum the worst setup paths by the units at their two ends
set unit_file [open [file join $report_folder setup_units.txt] w]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set ends {}
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $point]
    set inst_name [regsub {/[^/]*$} $name ""]
    if {[regexp {^([^./]+)\.} $name -> unit]} {
      lappend ends $unit
    } elseif {$inst_name eq $name} {
      lappend ends ports
    } elseif {[[[$block findInst $inst_name] getMaster] isBlock]} {
      lappend ends $inst_name
    } else {
      lappend ends top
    }
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $ends] || $slack < [lindex [dict get $worst $ends] 0]} {
    dict set worst $ends [list $slack 0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict set worst $ends [lreplace [dict get $worst $ends] 1 1 [expr {[lindex [dict get $worst $ends] 1] + 1}]]
}
puts $unit_file [format "%-24s %-24s %9s %9s  %s" from to worst_ps endpoints "worst path"]
foreach ends [lsort -real -index {1 0} [lmap key [dict keys $worst] {list $key [dict get $worst $key]}]] {
  lassign $ends key figures
  lassign $key from to
  lassign $figures slack count start end
  puts $unit_file [format "%-24s %-24s %9.1f %9d  %s -> %s" $from $to $slack $count $start $end]
}
close $unit_file

foreach report {wns tns hold} {
  puts "$report: [string trim [read [set handle [open [file join $report_folder $report.txt]]]]][close $handle]"
}
