# Requester pins of ports 8 to 11 moved to the east edge, for the trial of
# the late change's wiring
# The trial runs on a copy of the routed top. Its wires and guides are taken
# off first, so that the global router routes every net afresh on the routed
# placement, and the top's own routing settings (flow/kenyaite_noc/route.tcl)
# replace the map's flat adjustment, so that the result compares with the
# top's global route stage.
source flow/common/pins.tcl
source flow/kenyaite_noc/route.tcl
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  $net clearGuides
}
utl::info FLW 83 "wires of $cleared nets taken off"

# The pins keep their order, from the top of the edge down, one M4 track
# apart.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {[$die xMax] / double($dbu)}]
set y [expr {[$die yMax] / double($dbu) - 1.0}]
set moved 0
for {set port 8} {$port < 12} {incr port} {
  foreach pin_name [port_pins $port] {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      utl::error FLW 80 "no pin $pin_name"
    }
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    place_pin -pin_name $pin_name -layer M4 -pin_size {0.096 0.024} -location [list [expr {$east - 0.048}] $y]
    set y [expr {$y - 0.144}]
    incr moved
  }
}
utl::info FLW 81 "$moved requester pins moved to the east edge, down to y = [format %.1f $y] um"
