# Read a level's abstract back into an empty database with the kit's
# technology, place one copy at the origin, and list its outline, pin
# shapes and obstructions for the comparison with the routed layout.
#
# Settings from the environment:
#   CHECK_TECH_LEF   the kit's technology LEF
#   CHECK_ABSTRACT   the level's abstract
#   CHECK_LEVEL      the macro's name
#   CHECK_FOLDER     scratch folder for the one-copy design
#   CHECK_OUTPUT     the list, one tab-separated line each

foreach name {CHECK_TECH_LEF CHECK_ABSTRACT CHECK_LEVEL CHECK_FOLDER CHECK_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "the environment gives no $name"
  }
}
foreach path [list $::env(CHECK_TECH_LEF) $::env(CHECK_ABSTRACT)] {
  if {![file exists $path]} {
    error "missing $path"
  }
}
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_ABSTRACT)

set level $::env(CHECK_LEVEL)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "the abstract holds no macro $level"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# One copy, placed at the origin in a design of the macro's size
file mkdir $::env(CHECK_FOLDER)
set design [file join $::env(CHECK_FOLDER) one_copy.def]
set handle [open $design w]
puts $handle "VERSION 5.8 ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DESIGN one_copy ;"
puts $handle "UNITS DISTANCE MICRONS $units ;"
puts $handle "DIEAREA ( 0 0 ) ( $width $height ) ;"
puts $handle "COMPONENTS 1 ;"
puts $handle "    - u_copy $level + PLACED ( 0 0 ) N ;"
puts $handle "END COMPONENTS"
puts $handle "END DESIGN"
close $handle
read_def $design

set instance [[ord::get_db_block] findInst u_copy]
if {$instance eq "NULL"} {
  error "the copy was not placed"
}
set transform [$instance getTransform]

proc placed {box transform} {
  set rect [odb::Rect]
  $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $transform apply $rect
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set output [open $::env(CHECK_OUTPUT) w]
puts $output "units\t$units"
lassign [$instance getBBox] box
set bbox [$instance getBBox]
puts $output "outline\t[$bbox xMin]\t[$bbox yMin]\t[$bbox xMax]\t[$bbox yMax]"
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        error "pin $name has a shape without a layer"
      }
      puts $output "pin\t$name\t[$mterm getSigType]\t[$layer getName]\t[join [placed $box $transform] \t]"
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  puts $output "obstruction\t[$layer getName]\t[join [placed $box $transform] \t]"
}
puts $output "# end"
close $output
