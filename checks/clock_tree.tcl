# Clock tree pins of a flat level

source checks/flat_design.tcl
set output_file $::env(CHECK_OUTPUT)

# Sort a clock network pin by what it belongs to
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set instance [get_property $pin instance]
  set cell [get_property [get_property $instance liberty_cell] name]
  if {[regexp {^fake(ram|regfile)} $cell]} {
    return macro
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    return buffer
  }
  return other
}

# Write every leaf pin and port of every clock network with its slew, and the
# early and late arrival of the rising edge at register and macro clock pins
set handle [open $output_file w]
puts $handle "# pin\tkind\tclock\tslew_ps\tearly_ps\tlate_ps"
set count 0
set clock_pins {}
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
  if {![get_property $pin is_port] && [get_property $pin is_hierarchical]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set kind [pin_kind $pin]
  set early -
  set late -
  if {$kind in {register macro} && [get_property $pin direction] eq "input"} {
    set early [format %.2f [get_property $pin arrival_min_rise]]
    set late [format %.2f [get_property $pin arrival_max_rise]]
  }
  set names [lsort [lmap clock $clocks {get_name $clock}]]
  puts $handle [format "%s\t%s\t%s\t%.2f\t%s\t%s" [get_full_name $pin] $kind [join $names ,] [get_property $pin slew_max] $early $late]
  dict set clock_pins [get_full_name $pin] 1
  incr count
}

# Note every clock net without parasitics, since its slew would read low
set unannotated 0
foreach name [unannotated_drivers [file rootname $output_file].unannotated.txt] {
  if {[dict exists $clock_pins $name]} {
    puts $handle "# unannotated\t$name"
    incr unannotated
  }
}
puts $handle "# end\t$count pins\t$unannotated unannotated"
close $handle
puts "clock tree: $count clock pins written to $output_file, $unannotated clock drivers without parasitics"
