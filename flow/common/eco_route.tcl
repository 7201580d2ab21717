# Route of the ECO's touched nets on the routed database
#
# route_eco.tcl left every net on an added or resized cell without a wire,
# and every other net with its routed wire. The global router gives guides
# for every net; the detailed router keeps the wires that are there and
# routes the nets that have none.
#
# The stage fails if a net that had a wire before the ECO has none after it.
# Violations that the router leaves are counted in the log (FLW-0181) and
# listed in reports/5_eco_drc.rpt, and the stage goes on: the sign-off
# command's routing, DRC and LVS checks judge them.
source flow/common/libs.tcl
set out $::env(OUT_DIR)

read_db $out/5_eco_edit.odb
source $platform/setRC.tcl
source flow/$::env(LEVEL)/route.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
# Pins without an access point
# On a routed database the router can stop with DRT-1231 at a pin whose net
# the ECO never touched. The make rule collects those pins from the first
# attempt, and their nets lose their wires too before the second.
if {[info exists ::env(ECO_NO_ACCESS)] && $::env(ECO_NO_ACCESS) ne ""} {
  set stream [open $::env(ECO_NO_ACCESS)]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set cleared 0
  foreach name $names {
    if {$name eq ""} continue
    set slash [string last / $name]
    set owner [string range $name 0 [expr {$slash - 1}]]
    set pin [string range $name [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set term [$block findBTerm $pin]
    } elseif {[set inst [$block findInst $owner]] ne "NULL"
              || [set inst [$block findInst [string map {\\ ""} $owner]]] ne "NULL"} {
      set term [$inst findITerm $pin]
    } else {
      set term NULL
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      utl::error FLW 185 "pin $name from the first attempt is not in the database"
    }
    set wire [[$term getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 186 "wires of $cleared nets taken off at [llength [lsearch -all -inline -not $names {}]] pins without an access point"
}

# Markers left by the full route
# Signal nets named in the detailed route's own marker report lose their
# wires, so that this route lays them again with the touched nets rather
# than start from the wire that broke the rule.
set report $out/reports/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 187 "no marker report $report from the detailed route"
}
set stream [open $report]
set marked {}
foreach line [split [read $stream] "\n"] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS} && $name ni $marked} {
      lappend marked $name
    }
  }
}
close $stream
set cleared 0
foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 188 "net $name of $report is not in the database"
  }
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 189 "wires of $cleared of [llength $marked] signal nets named by the detailed route's markers taken off"

set unwired [unwired_nets $block]
utl::info FLW 180 "eco route: [llength $unwired] nets without a wire"

global_route -congestion_iterations $route_iterations {*}$route_options
detailed_route -output_drc $out/reports/5_eco_drc.rpt -verbose 1

set violations 0
set stream [open $out/reports/5_eco_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $stream
set left [unwired_nets $block]
utl::info FLW 181 "eco route: $violations violations left, [llength $left] nets without a wire"
check_antennas -report_file $out/reports/5_eco_antennas.txt
if {[llength $left]} {
  utl::error FLW 182 "eco route left [llength $left] nets without a wire: [lrange $left 0 9]"
}
write_db $out/5_eco.odb
