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
# router, so that the first full pass shows every class of violation. Its
# extra rounds took 1.2 minutes each on the top (the clock tree of 915268a)
# and ten of them had not cleared the overflow, so it stops after ten.
set route_iterations 10
set route_options {-allow_congestion}
# No repair or antenna diodes with routed parasitics at the top while
# overflow is left (see global_route.tcl); the clock tree stage's repair
# stands.
set grt_repair 0

# The clock tree's non-default rules (double spacing on the upper levels of
# 4,559 clock nets) made the global router start its extra rounds again
# each time it gave one of them up (GRT-0273), ten rounds a net. The top's
# clock nets route with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The detailed router stops after its first pass (iteration 0), so that the
# first full pass of the top reaches a GDS and sign-off; what is left stands
# in the sign-off run, and later passes continue from there.
set route_end_iteration 0
