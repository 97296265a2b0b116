# Open a level for a stage

# Find the stage's folders; a trial may name another build root
set level $::env(LAYOUT_LEVEL)
set build_root [expr {[info exists ::env(LAYOUT_BUILD)] ? $::env(LAYOUT_BUILD) : "build"}]
set build_folder [file join $build_root $level]
set stage_folder [file join $build_folder $stage]
file mkdir $stage_folder

# Read the router's own commands and options from the hooks, or fall back
# on plain ones: a walk of the timing graph, a tree without bounds or
# leaves, full repairs at global route and behind the tree, estimates from
# the layer values, and no repair, mending or check of a routed design
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
if {[info commands layout_fanout] eq ""} {
  proc layout_fanout {from args} {
    all_fanout -from $from {*}$args
  }
}
if {[info commands layout_tree_options] eq ""} {
  proc layout_tree_options {} {
    return {}
  }
}
if {[info commands layout_tree_leaves] eq ""} {
  proc layout_tree_leaves {instances} {
    puts "clock tree: no leaf gates, the macros' buffers are plain loads"
  }
}
if {![info exists layout_route_setup_options]} {
  set layout_route_setup_options {}
  set layout_route_hold_options {}
}
if {![info exists layout_tree_setup_passes]} {
  set layout_tree_setup_passes {{}}
}
if {[info commands layout_spend_slack] eq ""} {
  proc layout_spend_slack {} {
    puts "repair: slack beyond the target is kept"
  }
}
if {[info commands layout_route_check] eq ""} {
  proc layout_route_check {marker_file} {
    puts "drc: no check of the routed design without the router's own command"
  }
}
if {[info commands layout_estimate_rules] eq ""} {
  proc layout_estimate_rules {rules_file} {
    puts "estimates: from the layer values alone"
  }
}
if {[info commands layout_route_finish] eq ""} {
  proc layout_route_finish {} {
    return -1
  }
}
if {[info commands layout_routed_repair] eq ""} {
  proc layout_routed_repair {rules_file hold_margin route_options} {
    puts "routed repair: none without the router's own command"
  }
}

# Pin the thread count
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# Take the slow corner unless a stage names another (SS, TT or FF)
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "SS"}]
set corner_view [dict get {SS slow TT typical FF fast} $corner]

# Load the level's views
source flow/$level/views.tcl
if {$previous_stage eq "synth"} {
  source flow/scripts/views.tcl
  read_verilog [file join $build_folder synth $level.v]
  link_design $level
} else {
  source flow/scripts/liberty.tcl
  read_db [file join $build_folder $previous_stage $level.odb]
}

# Read the constraints, or a trial's own, and free the scan enable, which
# the functional constraints hold low, so that its buffer tree and the shift
# paths get repaired as well. A stage behind the clock tree reads them again
# once the tree is built, since the port budgets follow the tree.
if {[info exists ::env(LAYOUT_CONSTRAINTS)]} {
  set constraint_files $::env(LAYOUT_CONSTRAINTS)
}
proc read_constraints {} {
  global constraint_files
  foreach constraint_file $constraint_files {
    if {![file exists $constraint_file]} {
      error "missing constraints $constraint_file"
    }
    read_sdc $constraint_file
  }
  if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_case_analysis [get_ports scan_en]
  }
}
if {[info exists clock_tree_built] && $clock_tree_built} {
  set ::clock_tree_built 1
}
read_constraints
source $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules
layout_estimate_rules $extraction_rules

# Extract the routed wires and hand them to the timer at every corner
set extraction_options {}
proc read_extracted_parasitics {spef_file} {
  global extraction_rules extraction_options timing_corners
  extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
  write_spef $spef_file
  if {[llength $timing_corners] > 1} {
    foreach timing_corner $timing_corners {
      read_spef -corner $timing_corner $spef_file
    }
  } else {
    read_spef $spef_file
  }
}

# Bar cells that the kit leaves out of automatic use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Note the units and the outline
set block [ord::get_db_block]
set database_units [$block getDbUnitsPerMicron]
if {$previous_stage ne "synth"} {
  set die_width [expr {[[$block getDieArea] xMax] / double($database_units)}]
  set die_height [expr {[[$block getDieArea] yMax] / double($database_units)}]
}
