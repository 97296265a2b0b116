# Kit timing views of one corner

# Read every flavor's cells and every kit macro, so that either level links
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
if {$check_corner ni {SS TT FF}} {
  error "unknown corner $check_corner"
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [lsort [glob -nocomplain $library_folder/asap7sc7p5t_${group}_${vt}_${check_corner}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
      error "no $group $vt library at $check_corner"
    }
    read_liberty [lindex $found 0]
  }
  read_liberty $library_folder/asap7sc7p5t_SEQ_${vt}_${check_corner}_nldm_220123.lib
}

# The macros have a typical view alone, which serves every corner under the
# derate that the constraints give them
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x256 fakeregfile_64x64} {
  read_liberty $library_folder/$macro.lib
}
