# Detailed route stage
source flow/common/libs.tcl
set out $::env(OUT_DIR)

read_db $out/5_grt.odb
read_guides $out/5_grt.guide
source $platform/setRC.tcl
source flow/$::env(LEVEL)/route.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# A level may cap the router's passes; otherwise it runs until no
# violation is left or it gives up.
set detail_options {}
if {[info exists route_end_iteration]} {
  lappend detail_options -droute_end_iter $route_end_iteration
}
# The router writes where its markers are only at its end, unless it is
# asked for a report every few passes: those show where a route stalls
# while it still runs.
lappend detail_options -drc_report_iter_step 4
detailed_route -output_drc $out/reports/5_route_drc.rpt {*}$detail_options -verbose 1

# Violations left by the router
set violations 0
set stream [open $out/reports/5_route_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $stream
utl::info FLW 90 "detailed route: $violations violations left"

# Antennas left by the router get one more round on a clean route. On a
# route with violations left, that round would repeat the router's passes,
# so the antennas are only reported.
if {$violations == 0 && [check_antennas]} {
  repair_antennas -iterations 3
  detailed_route -output_drc $out/reports/5_route_drc.rpt {*}$detail_options -verbose 1
}
check_antennas -report_file $out/reports/5_route_antennas.txt
write_db $out/5_route.odb
