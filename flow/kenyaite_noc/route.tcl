# kenyaite_noc routing settings

# Room for the router on each layer
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
# Over the partitions only M6 runs east to west, and the cross links need
# most of it in the southern two thirds, where their pins are. M6 and M7
# carry no cell pins, so they keep little room.
set_global_routing_layer_adjustment M6-M7 0.05

# M6 over the partitions
# The router sets up its capacities at a full route or at the start of an
# incremental one, so the correction stands around those calls only.
source flow/kenyaite_noc/grt_capacity.tcl
proc open_m6_for_route {command operation} {
  if {"-end_incremental" ni $command} {
    adjust_grt_capacity 0.05
  }
}
proc close_m6_after_route {command code result operation} {
  if {"-end_incremental" ni $command} {
    restore_grt_capacity
  }
}
if {![llength [trace info execution global_route]]} {
  trace add execution global_route enter open_m6_for_route
  trace add execution global_route leave close_m6_after_route
}

# Overflow that the global router cannot clear goes on to the detailed
# router, so that the first full pass shows every class of violation. Its
# extra rounds took 1.2 minutes each on the top (the clock tree of 915268a)
# and ten of them had not cleared the overflow, so it stops after ten.
set route_iterations 10
set route_options {-allow_congestion}
# Repair and antenna diodes with routed parasitics. They stalled on a route
# with 402 gcells over capacity, where each repeater's reroute recounted the
# overflow over the whole grid (see global_route.tcl); with the margins and
# via stacks of this outline the route is meant to leave none. GRT_REPAIR=0
# skips them for a trial whose route leaves overflow.
set grt_repair [expr {[info exists ::env(GRT_REPAIR)] ? $::env(GRT_REPAIR) : 1}]

# Clock nets route with the default rule. While overflow is left after its
# rounds, the router gives up one non-default net at a time and starts its
# rounds again for each (GRT-0273): on the first outline with the tree
# builder's 4,559 rules, and again in the late change's trial on the clock
# tree of d4346d0, where the tap net clock_tap_channel2_flops_1 of the
# trunk's own double-spacing rule was the first to go after nine rounds.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The detailed router runs to the end of its passes, with no cap (the first
# outline's route stopped after its first pass, at 7d2a34e).
