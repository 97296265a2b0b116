# Repair margins

# Repair every data net to 90 ps of slew, and hold to 5 ps beyond the
# constraints' uncertainty at the macros and on the paths through the pins.
# These are the B0 figures, which leave the hold and slew ECO its room.
set data_slew_limit 90
set interface_hold_uncertainty 10
set_max_transition $data_slew_limit [current_design]

# Free the kit's delay cells for hold repair. Each macro input needs about
# 60 ps at the fast corner, which one delay cell gives in the room of four or
# five buffers.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Find the macros' clock pins and outputs
set macro_clock_pins {}
set macro_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    lappend macro_clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    lappend macro_outputs {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
  }
}

# Find the data ports. The reset and the test ports are left out, because
# the reset reaches nearly every register and test paths are timed by the
# shift mode.
set test_ports {scan_en test_mode scan_in* scan_out* *rst_n}
set data_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[lsearch -glob -nocase [lmap pattern $test_ports {string match $pattern $name}] 1] < 0} {
    lappend data_ports $port
  }
}
set data_inputs [lmap port $data_ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
set data_outputs [lmap port $data_ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]

# Raise the hold uncertainty at the macros, at the registers that the data
# ports and the macros feed, and at the data outputs
set fed_cells [layout_fanout [concat $data_inputs $macro_outputs] -endpoints_only -only_cells]
set register_clock_pins [get_pins -quiet -of_objects $fed_cells -filter "is_register_clock == 1"]
set_clock_uncertainty -hold $interface_hold_uncertainty [concat $macro_clock_pins $register_clock_pins $data_outputs]
puts [format "repair margins: data slew %d ps, hold uncertainty %d ps at %d macro clock pins, %d registers and %d outputs" \
  $data_slew_limit $interface_hold_uncertainty [llength $macro_clock_pins] [llength $register_clock_pins] [llength $data_outputs]]

# Raise it further at the registers behind the inputs, scan inputs too,
# where the level asks for it
if {[info exists input_hold_uncertainty]} {
  set input_ports [concat $data_inputs [get_ports -quiet scan_in*]]
  set input_cells [layout_fanout $input_ports -endpoints_only -only_cells]
  set input_clock_pins [get_pins -quiet -of_objects $input_cells -filter "is_register_clock == 1"]
  set_clock_uncertainty -hold $input_hold_uncertainty $input_clock_pins
  puts [format "repair margins: hold uncertainty %d ps at %d registers behind the inputs" \
    $input_hold_uncertainty [llength $input_clock_pins]]
}

# Add the hold checks of the level's other modes
if {[info commands add_shift_hold_checks] ne ""} {
  add_shift_hold_checks
}
