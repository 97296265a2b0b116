# Synthesis of one level

set top $::env(SYNTH_TOP)
set output_folder $::env(SYNTH_OUTPUT)
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $output_folder

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner cells of every threshold flavor
foreach flavor {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $library_folder/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]] 0]
  }
  read_liberty $library_folder/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}

# Read the macros last, since the first library sets the units
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $library_folder/$macro.lib
}
foreach view $::env(SYNTH_BLOCK_VIEWS) {
  read_liberty $view
}

# Bar the kit's weak cells, scan and gate cells, and the Q flop
# Plain flops come out as DFFHQN, which the layout swaps one for one with
# SDFH after the floorplan. DFFHQx4 would need an inverter behind its scan
# twin, which gives only QN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# Keep every register under its source name, storing the source value
# Rebuild hand-written XOR chains as trees, since the key's CRC is written
# bit-serially and would otherwise stay 30 gates deep.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild {parities chains}

# Keep each unit as a group of cells for the report by unit
set_keep_hierarchy -all -across

# Read the sources, with hardened blocks as black boxes
foreach block $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $block
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Read the constraints, which may source the port budget helper
read_sdc -read_dir [file dirname $::env(SDC_HELPER)] $::env(SYNTH_SDC)

# Build for the slow corner, with stages for the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $output_folder/stages -removed $output_folder/removed.tsv

# Write the netlist flat, cells named by their unit
write_netlist -flat -paths $output_folder/$top.v
write_register_record -flat $output_folder/registers.tsv

# Write the reports
report_results > $output_folder/results.txt
report_cell_usage > $output_folder/cells_by_module.txt
report_cell_usage -flat > $output_folder/cells.txt
report_estimate -path_count 4 > $output_folder/estimate.txt
report_checks -path_count 20 -as_given > $output_folder/paths.txt
report_wns -as_given > $output_folder/wns.txt
report_tns -as_given > $output_folder/tns.txt
report_check_types -violators > $output_folder/electrical.txt
report_self_check > $output_folder/self_check.txt
