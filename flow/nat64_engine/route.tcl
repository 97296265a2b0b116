# Top routing settings

set top_routing_layer M7
set global_route_options {}

# Stop detailed routing after 15 minutes of wall time, with what is left,
# since its last rounds on the top gain a few markers in five minutes each
set detail_route_options {-droute_time_limit 900}
