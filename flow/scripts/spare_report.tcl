# Spare cell report

# Record each spare as placed, tied and untouchable, compare the record
# with the place stage's, and count the spares by master. A stage that
# changed a spare stops here. The work stays inside a proc, so that none
# of its names overwrites a variable of the stage that sources it.
proc report_spares {} {
  global block stage stage_folder build_folder
  set records {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_g[0-9]+_} $name]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend nets [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
      }
    }
    set master [[$inst getMaster] getName]
    lappend records [join [list $name $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
      [$inst isDoNotTouch] [join [lsort $nets] ,]] "\t"]
    dict incr masters $master
  }
  set records [lsort $records]
  set handle [open [file join $stage_folder spares.tsv] w]
  puts $handle [join $records "\n"]
  close $handle
  if {[llength $records] == 0} {
    return
  }

  set counts [lmap master [lsort [dict keys $masters]] {format "%s %d" $master [dict get $masters $master]}]
  puts "spares: [llength $records] cells by master: [join $counts {, }]"
  if {$stage eq "place"} {
    return
  }
  set handle [open [file join $build_folder place spares.tsv]]
  set placed [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set changed {}
  foreach record $records {
    if {[lsearch -exact -sorted $placed $record] < 0} {
      lappend changed [lindex [split $record "\t"] 0]
    }
  }
  if {[llength $changed] > 0 || [llength $placed] != [llength $records]} {
    error "spares: $stage has [llength $records] spares of [llength $placed] and changed [llength $changed] since place, first [lrange $changed 0 4]"
  }
  puts "spares: all [llength $records] unchanged since place"
}
report_spares
