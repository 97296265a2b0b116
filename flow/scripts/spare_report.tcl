# Spare cell report

# Record each spare as placed, tied and untouchable, compare the record
# with the place stage's, and count the spares by master. A stage that
# changed a spare stops here.
set spare_records {}
set spare_masters [dict create]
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
  lappend spare_records [join [list $name $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [$inst isDoNotTouch] [join [lsort $nets] ,]] "\t"]
  dict incr spare_masters $master
}
set spare_records [lsort $spare_records]
set spare_file [open [file join $stage_folder spares.tsv] w]
puts $spare_file [join $spare_records "\n"]
close $spare_file

if {[llength $spare_records] > 0} {
  set counts [lmap master [lsort [dict keys $spare_masters]] {format "%s %d" $master [dict get $spare_masters $master]}]
  puts "spares: [llength $spare_records] cells by master: [join $counts {, }]"
  set placed_file [file join $build_folder place spares.tsv]
  if {$stage ne "place"} {
    set handle [open $placed_file]
    set placed_records [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set changed {}
    foreach record $spare_records {
      if {[lsearch -exact -sorted $placed_records $record] < 0} {
        lappend changed [lindex [split $record "\t"] 0]
      }
    }
    if {[llength $changed] > 0 || [llength $placed_records] != [llength $spare_records]} {
      error "spares: $stage has [llength $spare_records] spares of [llength $placed_records] and changed [llength $changed] since place, first [lrange $changed 0 4]"
    }
    puts "spares: all [llength $spare_records] unchanged since place"
  }
}
