# Clock tree reports

set report_folder [file join $stage_folder reports]
file mkdir $report_folder
set clock_file [open [file join $report_folder clock.txt] w]

source flow/scripts/clock_latency.tcl

# Find each hardened block's earliest and latest register at each corner
# from its views
set block_insertions {}
set main_view $corner_view
foreach timing_corner $timing_corners {
  set corner_view [dict get {SS slow TT typical FF fast} $timing_corner]
  source flow/$level/views.tcl
  set insertion {0.0 0.0}
  foreach model $block_models {
    set insertion [block_insertion_range $model core_clk]
  }
  dict set block_insertions $timing_corner $insertion
}
set corner_view $main_view
source flow/$level/views.tcl

# Report the registers, the memories and the hardened blocks' clock pins of
# each clock apart, and the registers of both levels together, counting a
# block's registers from its pin's latency plus its earliest register to
# that plus its latest
set slow_corner [lindex $timing_corners 0]
set fast_corner [lindex $timing_corners end]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set registers {}
  set memories {}
  set blocks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      lappend registers $pin
    } elseif {[[$inst getMaster] getName] in $kit_macros} {
      lappend memories $pin
    } else {
      lappend blocks $pin
    }
  }
  foreach {kind pins} [list registers $registers memories $memories "block clock pins" $blocks] {
    if {[llength $pins] == 0} {
      continue
    }
    set latencies [clock_latencies $pins]
    foreach {corner_name index} [list $slow_corner 1 $fast_corner 2] {
      lassign [latency_range $latencies $index] lowest mean highest
      set line [format "clock %s at %s: %d %s, latency %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
        $name $corner_name [llength $pins] $kind $lowest $highest $mean [expr {$highest - $lowest}]]
      puts $line
      puts $clock_file $line
      if {$kind eq "block clock pins"} {
        foreach entry $latencies {
          lassign [dict get $block_insertions $corner_name] shortest longest
          puts $clock_file [format "  %s at %s: %.1f ps at the pin, %.1f to %.1f ps with the block's own" \
            [lindex $entry 0] $corner_name [lindex $entry $index] [expr {[lindex $entry $index] + $shortest}] [expr {[lindex $entry $index] + $longest}]]
        }
      }
    }
  }
  if {[llength $blocks] > 0 && [llength $registers] > 0} {
    foreach {corner_name index} [list $slow_corner 1 $fast_corner 2] {
      lassign [dict get $block_insertions $corner_name] shortest longest
      lassign [latency_range [clock_latencies $registers] $index] top_lowest top_mean top_highest
      set pin_figures [lmap entry [clock_latencies $blocks] {lindex $entry $index}]
      set lowest [tcl::mathfunc::min $top_lowest [expr {[tcl::mathfunc::min {*}$pin_figures] + $shortest}]]
      set highest [tcl::mathfunc::max $top_highest [expr {[tcl::mathfunc::max {*}$pin_figures] + $longest}]]
      set line [format "clock %s at %s: both levels, insertion %.1f to %.1f ps, spread %.1f ps (blocks' own %.1f to %.1f ps)" \
        $name $corner_name $lowest $highest [expr {$highest - $lowest}] $shortest $longest]
      puts $line
      puts $clock_file $line
    }
  }

  # Keep the timer's own skew report, which counts clock gates too
  foreach timing_corner $timing_corners {
    with_output_to_variable skew_text {report_clock_skew -clocks $clock -scenes $timing_corner -digits 1}
    puts $clock_file "== $name at $timing_corner\n$skew_text"
  }
}

# Find the largest slew on the clock network at each corner
set clock_network {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_network {*}[layout_fanout $source]
  }
}
foreach timing_corner $timing_corners {
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $clock_network {
    with_output_to_variable slew_text {report_slews -scenes $timing_corner $pin}
    foreach {found slew} [regexp -all -inline {:([-0-9.]+)} $slew_text] {
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $clock_file [format "largest clock-network slew at %s %.1f ps at %s" $timing_corner $worst_slew $worst_pin]
  puts [format "clock slew at %s: largest %.1f ps at %s" $timing_corner $worst_slew $worst_pin]
}
close $clock_file
