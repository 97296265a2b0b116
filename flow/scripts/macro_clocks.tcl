# Macro clock buffers

# Give each macro a clock buffer of its own beside its clock pins, and
# return the buffers. The tree builder takes them as leaves of the register
# tree, so that the macros see the registers' latency rather than a tree of
# their own.
proc buffer_macro_clocks {block pin_pattern master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [regexp $pin_pattern [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      continue
    }

    # Move the pins to a new net behind the buffer
    set feed [[lindex $pins 0] getNet]
    set name [$inst getName]_clock
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set clock_net [odb::dbNet_create $block $name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $clock_net
    }

    # Put the buffer at the first pin; legalizing moves it beside the macro
    lassign [[lindex $pins 0] getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffers [$buffer getName]
  }
  return $buffers
}
