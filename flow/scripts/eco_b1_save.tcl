# Revision B1 database from the spliced DEF

set level $::env(LAYOUT_LEVEL)
set build_root [expr {[info exists ::env(LAYOUT_BUILD)] ? $::env(LAYOUT_BUILD) : "build"}]
set stage_folder [file join $build_root $level b1]
set work_folder [file join $stage_folder work]
set corner_view slow
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# Read the abstracts and the layout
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
read_def [file join $work_folder spliced.def]
set block [ord::get_db_block]

# Mark dont_touch again, which a DEF does not carry
set handle [open [file join $work_folder dont_touch.txt]]
set marked 0
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] kind name
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} {
    error "eco b1: no $kind $name in the spliced layout"
  }
  $object setDoNotTouch 1
  incr marked
}
close $handle
puts "eco b1: $marked cells and nets marked dont_touch again"

# Keep the spliced DEF as the revision's DEF, so that every net but the
# routed ones stays as the base wrote it
write_db [file join $stage_folder $level.odb]
file copy -force [file join $work_folder spliced.def] [file join $stage_folder $level.def]
file mtime [file join $stage_folder $level.def] [clock seconds]
write_verilog [file join $stage_folder $level.v]
