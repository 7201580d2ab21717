# Repair on the routed database with extracted parasitics at both corners,
# by threshold-voltage swaps only
#
# A swap between the LVT, RVT and SLVT versions of a cell keeps its
# footprint and pins, so the wires stay as they are and no net is routed
# again. Repair that adds or resizes cells needs an incremental detailed
# route, and that failed here: on the partition's routed database of
# 7922ddc, after 450 cells were added or resized and their 817 nets lost
# their wires, the detailed router counted over a million violations in
# its first pass, in the repair session and in a fresh one, with and
# without filler and with the guides of untouched nets kept or dropped,
# and it ended with 1,708 nets broken that the repair had not touched
# (runs/partition_closure.rst). A fresh session that rerouted 8 nets of the
# unrepaired database ended its first pass with 16 violations. So hold and
# slew are not repaired here, and what is left stands in the reports.
#
# The swaps are made twice. The session's copy serves the timing: the
# resizer swaps there, and the global router's incremental mode, which the
# resizer needs, drops the detailed wires of every net on a swapped cell
# (on the route of 7922ddc it left 649 nets with no wire, which sign-off
# read as open). So the database that this stage writes is a second copy
# of the routed database, read beside the session's, with the same swaps
# made by odb alone, and every net that had a wire is checked to keep it.
source flow/common/libs.tcl
source flow/common/reports.tcl
set out $::env(OUT_DIR)

read_db $out/5_route.odb
set_dont_use $repair_dont_use
source $platform/setRC.tcl
source flow/$::env(LEVEL)/clock.tcl
source flow/common/tree_constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
source flow/$::env(LEVEL)/route.tcl

# The resizer tells the global router of each swapped cell, and it crashed
# in that call (GlobalRouter::addDirtyNet) with no global route in the
# session, so the router's incremental mode is opened first. It drops the
# wires of the nets that it marks, so the session's database is not the one
# written.
global_route -start_incremental

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
foreach view $corners {
  read_spef -corner $view $out/5_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Masters before the repair
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set before_count [llength [$block getInsts]]

# Setup by swaps alone
repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100

# Nothing added or removed, and every changed cell keeps its footprint
if {[llength [$block getInsts]] != $before_count} {
  utl::error FLW 137 "repair after routing changed the cell count from $before_count to [llength [$block getInsts]]"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 138 "repair after routing added $name"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old ne $new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      utl::error FLW 139 "$name changed from [$old getName] to [$new getName], another footprint"
    }
    incr swapped
  }
}
utl::info FLW 130 "repair after routing: $swapped cells swapped to another threshold voltage"

# Reports, from the session's timing with the extracted parasitics, which
# the swaps do not change
report_worst_slack -max
report_worst_slack -min
report_stage 5_repair $out/reports

# The written database: the routed database again, with the same swaps
proc wired_nets {block} {
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { lappend wired [$net getName] }
  }
  return [lsort $wired]
}
set copy [odb::dbDatabase_create]
odb::read_db $copy $out/5_route.odb
set copy_block [[$copy getChip] getBlock]
set wired_before [wired_nets $copy_block]
set applied 0
foreach inst [$block getInsts] {
  set new [$inst getMaster]
  if {[dict get $masters [$inst getName]] eq $new} continue
  set target [$copy_block findInst [$inst getName]]
  set master [$copy findMaster [$new getName]]
  if {$target eq "NULL" || $master eq "NULL"} {
    utl::error FLW 140 "[$inst getName] or [$new getName] not found in the routed database"
  }
  if {![$target swapMaster $master]} {
    utl::error FLW 141 "[$inst getName] could not take [$new getName]"
  }
  incr applied
}
set wired_after [wired_nets $copy_block]
if {$wired_after ne $wired_before} {
  utl::error FLW 142 "the swaps changed the wired nets: [llength $wired_before] before, [llength $wired_after] after"
}
utl::info FLW 131 "repair after routing: $applied swaps written, [llength $wired_after] nets keep their wires, no net routed again"
odb::write_db $copy $out/5_repair.odb
