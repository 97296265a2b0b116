# Revision B1 timing and routing checks

set stage b1_report
set previous_stage b1
set timing_corners {SS FF}
set clock_tree_built 1
source flow/scripts/open.tcl
source flow/$level/eco.tcl
set work_folder [file join $build_folder b1 work]
set report_folder $stage_folder

proc sta_pin {inst_name pin_name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $inst_name]/$pin_name]
}

# Extract the routed layout at both corners
set extraction_options -allow_connection_faults
read_extracted_parasitics [file join $stage_folder $level.spef]

# Time each changed register's data pin in the functional mode, where the
# data pin is live; sign-off times the shift mode
set handle [open [file join $work_folder patch.tsv]]
set drives {}
foreach line [split [string trim [read $handle]] "\n"] {
  if {[lindex [split $line "\t"] 0] eq "drive"} {
    lappend drives [lrange [split $line "\t"] 1 2]
  }
}
close $handle
set table [open [file join $report_folder changed_paths.tsv] w]
puts $table "mode\tregister\thold_SS\thold_FF\tsetup_SS\tstartpoint_FF"
foreach mode {func} {
  read_constraints
  set_case_analysis 0 [get_ports scan_en]
  set worst_hold 1e6
  set worst_setup 1e6
  foreach drive $drives {
    lassign $drive register data_pin
    set pin [sta_pin $register $data_pin]
    set figures {}
    foreach {delay timing_corner} {min SS min FF max SS} {
      set path [lindex [find_timing_paths -path_delay $delay -to $pin -scenes $timing_corner] 0]
      lappend figures [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
      if {$path ne "" && $delay eq "min" && $timing_corner eq "FF"} {
        set start [get_full_name [get_property $path startpoint]]
      }
    }
    set start [expr {[info exists start] ? $start : "-"}]
    puts $table [join [list $mode $register {*}$figures $start] "\t"]
    puts "eco b1 $mode: $register/$data_pin hold [lindex $figures 0] ps at SS, [lindex $figures 1] ps at FF, setup [lindex $figures 2] ps"
    foreach figure [lrange $figures 0 1] {
      if {$figure ne "untimed"} {
        set worst_hold [expr {min($worst_hold, $figure)}]
      }
    }
    if {[lindex $figures 2] ne "untimed"} {
      set worst_setup [expr {min($worst_setup, [lindex $figures 2])}]
    }
    unset -nocomplain start
  }
  puts [format "eco b1 %s: changed paths, worst hold %.1f ps, worst setup %.1f ps" $mode $worst_hold $worst_setup]
  puts "eco b1 $mode: wns [string trim [with_output_to_variable text {report_wns -digits 1}; set text]]"
  puts "eco b1 $mode: hold [string trim [with_output_to_variable text {report_worst_slack -min -digits 1}; set text]]"
  with_output_to_variable slew_text {report_check_types -max_slew -max_capacitance -violators}
  puts "eco b1 $mode: [regexp -all -line {VIOLATED} $slew_text] slew and capacitance misses"
}
close $table

# Check the antenna rules and count the router's markers
set antenna_count [check_antennas -report_file [file join $report_folder antenna.rpt]]
puts "eco b1: antenna, $antenna_count nets over the rules"
set marker_file [file join $report_folder drc.rpt]
file delete $marker_file
layout_route_check $marker_file
set marker_count 0
if {[file exists $marker_file]} {
  set handle [open $marker_file]
  set marker_count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "eco b1: drc, $marker_count router markers"
