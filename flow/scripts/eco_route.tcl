# Routing of named nets with all other wiring held

set level $::env(LAYOUT_LEVEL)
set build_root [expr {[info exists ::env(LAYOUT_BUILD)] ? $::env(LAYOUT_BUILD) : "build"}]
set corner_view slow
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# Read the abstracts and the patched layout. The session starts from the
# DEF, since the held wiring is rewritten below and never saved.
source flow/$level/views.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $kit_macros {
  read_lef $platform/lef/$macro.lef
}
foreach abstract $block_abstracts {
  read_lef $abstract
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

source flow/$level/place.tcl
source flow/$level/clock_tree.tcl
source flow/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the nets to route
set handle [open $::env(ECO_ROUTE_NETS)]
set route_nets [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  if {[string trim $name] ne ""} {
    dict set route_nets [string trim $name] 1
  }
}
close $handle
puts "eco route: [dict size $route_nets] nets to route"

# Find the cells that drive a net to route and whose every signal pin is
# on one, the spares that the patch takes, and file their outlines, grown
# by a track or two, in bins of 5 um
set units [$block getDbUnitsPerMicron]
set bin [expr {5 * $units}]
set halo [expr {$units / 10}]
set spare_bins [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set signal_pins 0
  set routed_pins 0
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr signal_pins
    if {[dict exists $route_nets [[$iterm getNet] getName]]} {
      incr routed_pins
      if {[$iterm isOutputSignal]} {
        set drives 1
      }
    }
  }
  if {!$drives || $routed_pins < $signal_pins} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  for {set column [expr {[lindex $outline 0] / $bin}]} {$column <= [lindex $outline 2] / $bin} {incr column} {
    for {set row [expr {[lindex $outline 1] / $bin}]} {$row <= [lindex $outline 3] / $bin} {incr row} {
      dict lappend spare_bins "$column,$row" $outline
    }
  }
  incr spare_count
}
puts "eco route: $spare_count cells drive a net to route and have every pin on one"

# Route again each held net whose M1 or M2 wiring crosses such a cell. Its
# wires take the pin access of the cell, and the new nets then met on one
# M2 track over the spare's pins and shorted, which no further pass
# cleared (runs/eco_b1_2).
proc crosses_spares {wire} {
  global spare_bins bin
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 2} {
      continue
    }
    set x_low [$shape xMin]
    set y_low [$shape yMin]
    set x_high [$shape xMax]
    set y_high [$shape yMax]
    for {set column [expr {$x_low / $bin}]} {$column <= $x_high / $bin} {incr column} {
      for {set row [expr {$y_low / $bin}]} {$row <= $y_high / $bin} {incr row} {
        if {![dict exists $spare_bins "$column,$row"]} {
          continue
        }
        foreach outline [dict get $spare_bins "$column,$row"] {
          lassign $outline left bottom right top
          if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
set released {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $route_nets [$net getName]]} {
    continue
  }
  if {[crosses_spares $wire]} {
    dict set route_nets [$net getName] 1
    lappend released [$net getName]
  }
}
puts "eco route: [llength $released] held nets cross the spares' pins and are routed again"
set handle [open $::env(ECO_ROUTE_OUTPUT).nets w]
puts $handle [join [lsort [dict keys $route_nets]] "\n"]
close $handle

# Hold every other routed net as special wiring. The router moves regular
# wires of nets that it was not asked to touch, whatever their wire type, so
# each held net's shapes become special boxes, which it only routes around.
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $route_nets $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict unset route_nets $name
    continue
  }
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as $boxes special boxes"
if {[dict size $route_nets] > 0} {
  error "eco route: no such nets: [dict keys $route_nets]"
}

# Route the named nets alone
global_route -allow_congestion -verbose {*}$global_route_options
set marker_file $::env(ECO_ROUTE_OUTPUT).drc.rpt
detailed_route -output_drc $marker_file -top_routing_layer $top_routing_layer -verbose 1 {*}$detail_route_options
proc count_markers {marker_file} {
  set count 0
  if {[file exists $marker_file]} {
    set handle [open $marker_file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  return $count
}
set marker_count [count_markers $marker_file]
puts "eco route: $marker_count router markers"

# Mend the markers between the new wires. The router leaves end-of-line
# faults where several new nets meet on the pins of one spare, which a
# further pass from its own wires clears.
if {$marker_count > 0} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
  }
  if {[info commands layout_route_finish] ne ""} {
    layout_route_finish
    file delete $marker_file
    layout_route_check $marker_file
  } else {
    detailed_route -output_drc $marker_file -top_routing_layer $top_routing_layer -verbose 1 {*}$detail_route_options
  }
  set marker_count [count_markers $marker_file]
  puts "eco route: $marker_count router markers after the second pass"
}

# Name the spares under the markers that remain
if {$marker_count > 0} {
  set handle [open $marker_file]
  set marker_text [read $handle]
  close $handle
  set units [$block getDbUnitsPerMicron]
  set marked [dict create]
  foreach {match x_low y_low x_high y_high} [regexp -all -inline \
      {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $marker_text] {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[string match spare_* [$inst getName]] && [$box xMin] <= $x_high * $units && [$box xMax] >= $x_low * $units
          && [$box yMin] <= $y_high * $units && [$box yMax] >= $y_low * $units} {
        dict set marked [$inst getName] 1
      }
    }
  }
  puts "eco route: spares under the markers: [lsort [dict keys $marked]]"
}
write_def $::env(ECO_ROUTE_OUTPUT)
