# Corner timing

set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM

# Read the cells of each threshold flavor
foreach flavor $cell_flavors {
  set vt [dict get {R RVT L LVT SL SLVT} $flavor]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $library_folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Read the macros of this level
foreach macro $kit_macros {
  read_liberty $library_folder/$macro.lib
}
foreach model $block_models {
  read_liberty $model
}
