# Corner timing

set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM

# Name the corners when a stage times several at once
if {![info exists timing_corners]} {
  set timing_corners [list $corner]
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}

# Read each corner's cells, macros and block views. The macros have a
# typical view alone, which serves every corner under its derate.
set main_corner_view $corner_view
foreach timing_corner $timing_corners {
  set corner_view [dict get {SS slow TT typical FF fast} $timing_corner]
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $timing_corner] : {}}]
  source flow/$level/views.tcl
  foreach flavor $cell_flavors {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_option [lindex [lsort [glob $library_folder/asap7sc7p5t_${group}_${vt}_${timing_corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty {*}$corner_option $library_folder/asap7sc7p5t_SEQ_${vt}_${timing_corner}_nldm_220123.lib
  }
  foreach macro $kit_macros {
    read_liberty {*}$corner_option $library_folder/$macro.lib
  }
  foreach model $block_models {
    read_liberty {*}$corner_option $model
  }
}
set corner_view $main_corner_view
source flow/$level/views.tcl
