# Flat timing session of a level

source checks/corner_libraries.tcl

# Read the timer's own settings from the hooks, which must exist when named
if {[info exists ::env(CHECK_HOOKS)] && $::env(CHECK_HOOKS) ne ""} {
  if {![file exists $::env(CHECK_HOOKS)]} {
    error "missing hooks $::env(CHECK_HOOKS)"
  }
  source $::env(CHECK_HOOKS)
}

# Link the level with its hardened blocks as netlists, blocks first
set check_level $::env(CHECK_LEVEL)
foreach netlist $::env(CHECK_NETLISTS) {
  if {![file exists $netlist]} {
    error "missing netlist $netlist"
  }
  read_verilog $netlist
}
link_design $check_level

# Read the mode's constraints. With a tree built, the port budgets count from
# the mean clock arrival at the registers.
set propagated [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
foreach constraint_file $::env(CHECK_SDC) {
  if {![file exists $constraint_file]} {
    error "missing constraints $constraint_file"
  }
  read_sdc $constraint_file
}

# Derate every macro by 10%, the slices' too, because the top's constraints
# name only its own and every macro view is typical only
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Read the level's wires, then each block's under its instance
if {![file exists $::env(CHECK_PARASITICS)]} {
  error "missing parasitics $::env(CHECK_PARASITICS)"
}
read_spef $::env(CHECK_PARASITICS)
foreach {instance parasitics} $::env(CHECK_BLOCK_PARASITICS) {
  if {![file exists $parasitics]} {
    error "missing parasitics $parasitics"
  }
  read_spef -path $instance $parasitics
}

# Set the timer's input model to the sign-off timer's
if {[info commands check_timer_model] ne ""} {
  check_timer_model
}

# Tell whether a driver reaches its net from a tie cell through repeaters
proc constant_driver {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[get_property $pin is_port]} {
      return 0
    }
    set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
    if {[string match TIE* $cell]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects [get_property $pin instance] -filter "direction == input"]]
    if {$net eq ""} {
      return 0
    }
    set pin ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![get_property $candidate is_hierarchical]} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      return 0
    }
  }
  return 0
}

# List the drivers of loaded nets that have no parasitics, except constants,
# which no timing path passes
proc unannotated_drivers {report_file} {
  report_parasitic_annotation -report_unannotated > $report_file
  set handle [open $report_file]
  set lines [split [read $handle] \n]
  close $handle
  set found {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads == 0 || [constant_driver $pin]} {
      continue
    }
    lappend found $name
  }
  return $found
}
