# Congestion maps of a placed database: placement density and global route
# Runs under the GUI (xvfb-run), because the heat maps are only filled there.
# The GUI did not write pictures here (GUI-0078), so heatmap.py draws them
# from the dumps.
source flow/common/libs.tcl
set out [file normalize $::env(OUT_DIR)]
set name $::env(MAP_NAME)

read_db $::env(MAP_DB)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
if {[info exists ::env(MAP_EDIT)]} {
  source $::env(MAP_EDIT)
}
file mkdir $out/maps

# Placement density
gui::set_heatmap Placement rebuild
gui::dump_heatmap Placement $out/maps/${name}_placement.csv

# Global route
# The router writes its report only when overflow is left, so an old one
# goes first.
file delete -force $out/maps/${name}_overflow.rpt
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $out/maps/${name}_overflow.rpt
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $out/maps/${name}_routing.csv

foreach map {placement routing} {
  if {![file exists $out/maps/${name}_$map.csv]} {
    utl::error FLW 82 "no $map map was written"
  }
}

# Macro and die outlines for the pictures
set block [ord::get_db_block]
set stream [open $out/maps/${name}.boxes w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $stream
exit
