# Placement repeaters by root

# Open a stage of the level and time it on placement estimates
set stage repeater_sample
set previous_stage $::env(SAMPLE_STAGE)
set clock_tree_built [expr {$previous_stage ne "place"}]
source flow/scripts/open.tcl
if {$clock_tree_built} {
  source flow/$level/clock_tree.tcl
  set_wire_rc -clock -layers $clock_wire_layers
  layout_estimate_rules $extraction_rules
  read_constraints
}
estimate_parasitics -placement

# Return the driving instance of a net, or an empty string
proc sample_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find each root, the first cell ahead of a tree of the placement's repeaters,
# with its output pin, the repeaters of its tree and the cells they serve
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set current $inst
  while {1} {
    set driver [sample_driver [[$current findITerm A] getNet]]
    if {$driver eq "" || ![string match rebuffer* [$driver getName]]} {
      break
    }
    set current $driver
  }
  if {$driver ne ""} {
    dict lappend roots [$driver getName] [$inst getName]
  }
}
puts "repeater sample: [dict size $roots] roots in $previous_stage"

# Note the output pin of each root that feeds its tree
set outputs [dict create]
dict for {root repeaters} $roots {
  foreach iterm [[$block findInst $root] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[string match rebuffer* [[$load getInst] getName]]} {
          dict set outputs $root [[$iterm getMTerm] getName]
        }
      }
    }
  }
}

# Take the repeaters out where asked, to time the placement without them
if {[info exists ::env(SAMPLE_STRIP)] && $::env(SAMPLE_STRIP)} {
  set repeater_slack -1e9
  source flow/scripts/unbuffer.tcl
  estimate_parasitics -placement
}

# Write the driver, the sinks and their spread, the repeaters and the slack
# and slew at the root's output
set table [open $::env(SAMPLE_OUTPUT) w]
puts $table "root,master,repeaters,sinks,span_um,slack_ps,slew_ps"
dict for {root pin_name} $outputs {
  set inst [$block findInst $root]
  if {$inst eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
    puts $table "$root,,[llength [dict get $roots $root]],,,removed,"
    continue
  }
  set output [$inst findITerm $pin_name]
  lassign [$inst getLocation] x y
  set xs [list $x]
  set ys [list $y]
  set sinks 0
  set nets [list [$output getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[string match rebuffer* [$load_inst getName]]} {
        lappend nets [[$load_inst findITerm Y] getNet]
      } else {
        incr sinks
        lassign [$load_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    incr sinks [llength [$net getBTerms]]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($database_units)}]
  set pin [get_pins $root/$pin_name]
  puts $table [format "%s,%s,%d,%d,%.1f,%.1f,%.1f" $root [[$inst getMaster] getName] [llength [dict get $roots $root]] $sinks $span \
    [get_property $pin slack_max] [get_property $pin slew_max]]
}
close $table
puts "repeater sample: wrote $::env(SAMPLE_OUTPUT)"
