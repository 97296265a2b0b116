# Port timing of a routed level at one corner and mode, as a timing view of
# the level should give it: the setup and hold constraints of each input
# group and the clock-to-output delays of each output group, measured from
# the clock port with the clock tree propagated.
#
# Settings from the environment:
#   CHECK_LEVEL, CHECK_CORNER   the level and the corner (SS, TT or FF)
#   CHECK_NETLIST               the level's routed netlist
#   CHECK_BLOCK_VIEWS           timing views of its hardened blocks at this corner
#   CHECK_SDC                   the mode's constraints
#   CHECK_PARASITICS            the level's extracted wires at this corner
#   CHECK_GROUPS                file of port groups: name, direction, clock, ports
#   CHECK_OUTPUT                figures, one tab-separated line each

source checks/corner_libraries.tcl

# Read the timer's own settings from the hooks, which must exist when named
if {[info exists ::env(CHECK_HOOKS)] && $::env(CHECK_HOOKS) ne ""} {
  if {![file exists $::env(CHECK_HOOKS)]} {
    error "missing hooks $::env(CHECK_HOOKS)"
  }
  source $::env(CHECK_HOOKS)
}

# Link the level with its blocks as timing views
foreach view $::env(CHECK_BLOCK_VIEWS) {
  if {![file exists $view]} {
    error "missing block view $view"
  }
  read_liberty $view
}
if {![file exists $::env(CHECK_NETLIST)]} {
  error "missing netlist $::env(CHECK_NETLIST)"
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)

# The port budgets are replaced below, so that they need no reference pin
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
set ::clock_tree_built 1
foreach constraint_file $::env(CHECK_SDC) {
  if {![file exists $constraint_file]} {
    error "missing constraints $constraint_file"
  }
  read_sdc $constraint_file
}
set_propagated_clock [all_clocks]
if {![file exists $::env(CHECK_PARASITICS)]} {
  error "missing parasitics $::env(CHECK_PARASITICS)"
}
read_spef $::env(CHECK_PARASITICS)
if {[info commands check_timer_model] ne ""} {
  check_timer_model
}

# Read the groups
set groups {}
set handle [open $::env(CHECK_GROUPS)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    error "cannot read the group line '$line'"
  }
  lappend groups $fields
}
close $handle

# Every port's delays of the constraints go, since the budgets outside the
# level are no part of its view
foreach group $groups {
  lassign $group name direction clock patterns
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "group $name names no port"
  }
  if {$direction eq "input"} {
    unset_input_delay -clock $clock $ports
  } else {
    unset_output_delay -clock $clock $ports
  }
}

set to_ps 1e12
set output [open $::env(CHECK_OUTPUT) w]
puts $output "# group\tfigure\tvalue_ps\tpaths\tport"

# The clock ports' slew, at which the view's tables are read
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set slew 0.0
    foreach rf {rise fall} {
      set slew [expr {max($slew, [get_property $port slew_max_$rf])}]
    }
    puts $output [format "%s\tclock_slew\t%.3f\t1\t%s" [get_name $clock] $slew [get_full_name $port]]
  }
}

# Measure each group alone from its clock's edge at the port: its inputs
# arrive at the edge, or its outputs are sampled at it, and no other port is
# constrained, so that every path found starts or ends at the group on its
# clock. The figures hold the clock tree and leave out the clock uncertainty,
# as a timing view does.
foreach group $groups {
  lassign $group name direction clock patterns
  set ports [get_ports $patterns]
  set slew 0.0
  foreach port $ports {
    foreach rf {rise fall} {
      set slew [expr {max($slew, [get_property $port slew_max_$rf])}]
    }
  }
  puts $output [format "%s\tport_slew\t%.3f\t%d\t-" $name $slew [llength $ports]]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
    # Setup: data arrival less the clock's latency at the capturing pin, plus
    # the setup time; hold: latency plus hold time less the data arrival
    foreach {figure delay} {setup max hold min} {
      set worst ""
      set worst_port -
      set count 0
      foreach path [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set target [$path target_clk]
        if {$target eq "NULL" || [get_name $target] ne $clock || [$path is_output_delay]} {
          continue
        }
        incr count
        set arrival [expr {[$path data_arrival_time] * $to_ps}]
        set latency [expr {[$path target_clk_delay] * $to_ps}]
        set margin [expr {[$path margin] * $to_ps}]
        set crpr [expr {[$path check_crpr] * $to_ps}]
        if {$figure eq "setup"} {
          set value [expr {$arrival - $latency + $margin - $crpr}]
        } else {
          set value [expr {$latency + $margin - $arrival - $crpr}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set worst_port [get_full_name [get_property $path startpoint]]
        }
      }
      if {$worst eq ""} {
        puts $output [format "%s\t%s\tnone\t0\t-" $name $figure]
      } else {
        puts $output [format "%s\t%s\t%.3f\t%d\t%s" $name $figure $worst $count $worst_port]
      }
    }
    unset_input_delay -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
    # Clock to output: the arrival at the port from the clock's edge, the
    # latest of the late paths and the earliest of the early ones
    foreach {figure delay} {output_max max output_min min} {
      set extreme ""
      set extreme_port -
      set count 0
      foreach path [find_timing_paths -to $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set source [$path source_clk]
        if {$source eq "NULL" || [get_name $source] ne $clock || ![$path is_output_delay]} {
          continue
        }
        incr count
        set arrival [expr {[$path data_arrival_time] * $to_ps}]
        if {$extreme eq "" || ($delay eq "max" && $arrival > $extreme) || ($delay eq "min" && $arrival < $extreme)} {
          set extreme $arrival
          set extreme_port [get_full_name [get_property $path endpoint]]
        }
      }
      if {$extreme eq ""} {
        puts $output [format "%s\t%s\tnone\t0\t-" $name $figure]
      } else {
        puts $output [format "%s\t%s\t%.3f\t%d\t%s" $name $figure $extreme $count $extreme_port]
      }
    }
    unset_output_delay -clock $clock $ports
  }
}

# Count the paths from an input straight to an output, which a view gives as
# combinational arcs and the budget table leaves out
foreach group $groups {
  lassign $group name direction clock patterns
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $patterns]
  } else {
    set_output_delay 0 -clock $clock -add_delay [get_ports $patterns]
  }
}
set feedthroughs [llength [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
puts $output [format "all\tfeedthrough_paths\t%d\t%d\t-" $feedthroughs $feedthroughs]
puts $output "# end"
close $output
