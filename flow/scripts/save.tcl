# Stage checkpoint

# Report the area and write the database and its DEF
report_design_area
source flow/scripts/spare_report.tcl
write_db [file join $stage_folder $level.odb]
write_def [file join $stage_folder $level.def]
