# Global route estimate stage

set stage groute
set previous_stage place
source flow/scripts/open.tcl
source flow/$level/place.tcl
source flow/$level/groute.tcl
set_routing_layers -signal $signal_layers

# Route on the gcell grid and keep the congestion map
set congestion_file [file join $stage_folder congestion.rpt]
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
set parasitics -global_routing

source flow/scripts/channels.tcl
source flow/scripts/timing.tcl
source flow/scripts/save.tcl
