# Slice routing settings

# Keep the tree's trunk nets on M5 and M6 and every signal within M2 to M6
set top_routing_layer M6
set global_route_options {}
set detail_route_options {-droute_time_limit 900}
