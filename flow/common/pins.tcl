# Pin rows along the die edge

# Places pins in the given order, evenly spread from `from` to `to` along one
# edge and each on its own track of the layer.
proc place_pin_row {names edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge eq "north" || $edge eq "south"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set last -1
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $pitch}]
    set track [expr {max(round(($along * $dbu - $origin) / double($step)), $last + 1)}]
    set last $track
    set coord [expr {($origin + $track * $step) / double($dbu)}]
    switch $edge {
      north { set location [list $coord [expr {[$die yMax] / double($dbu) - $depth / 2}]] }
      south { set location [list $coord [expr {[$die yMin] / double($dbu) + $depth / 2}]] }
      east { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $coord] }
      west { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $coord] }
    }
    if {$edge eq "north" || $edge eq "south"} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  if {$coord > $to + $step / double($dbu)} {
    utl::error FLW 20 "pin row on the $edge edge ran past $to um (last pin at $coord um)"
  }
}

# Bus bits in index order, for one port of a flat per-port bus
proc bus_bits {bus width index} {
  set bits {}
  for {set bit [expr {$width * $index}]} {$bit < $width * ($index + 1)} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}
