# kenyaite_noc routing settings

# Room for the router on each layer
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
# Over the partitions only M6 runs east to west, and the cross links need
# most of it in the southern two thirds, where their pins are. M6 and M7
# carry no cell pins, so they keep little room.
set_global_routing_layer_adjustment M6-M7 0.05

# Overflow that the global router cannot clear goes on to the detailed
# router, so that the first full pass shows every class of violation.
set route_iterations 50
set route_options {-allow_congestion}

# The detailed router stops after five passes (iterations 0 to 4), so that
# the first full pass of the top reaches sign-off in a few hours; what is
# left stands in the sign-off run.
set route_end_iteration 4
