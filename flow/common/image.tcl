# Outline of every instance and the die, for the layout picture
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set stream [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "block" : "cell"}]
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
