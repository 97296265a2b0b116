# Netlist and wire estimate of a stage

set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  error "missing database $database"
}
source checks/corner_libraries.tcl
read_db $database

# Write the netlist with the taps, which the simulations and timing ignore
write_verilog $::env(CHECK_NETLIST)

# Estimate the wires, with the clock wires priced on the layers that the
# level's tree stage names
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set tree_settings flow/$::env(CHECK_LEVEL)/clock_tree.tcl
if {[file exists $tree_settings]} {
  source $tree_settings
  set_wire_rc -clock -layers $clock_wire_layers
}
estimate_parasitics -$::env(CHECK_ESTIMATE) -spef_file $::env(CHECK_PARASITICS)
puts "stage views: [file tail $::env(CHECK_NETLIST)] written"
