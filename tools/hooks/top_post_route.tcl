# repair on extracted parasitics, routing each round and undoing bad ones
repair_routed_timing -setup_margin 5 -hold_margin 10 \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 900}
