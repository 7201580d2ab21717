# Supply via pads on black-box macros' supply pins
#
# Each via of a supply net whose pad on PADS_LAYER touches a macro with no
# layout of its own (a LEF master of class BLOCK) must lie inside one of
# that macro's LEF pin shapes of the same net on that layer. The pad then
# adds no edge of its own to the macro's pin once the macro's layout is
# merged. This stands in where the sign-off DRC of a level above sees the
# pads but not the pins of the black boxes inside a hardened block.
#
# Inputs (environment):
#   PADS_DB      database to read, or
#   PADS_LEFS    LEF files (technology first) and PADS_DEF, a DEF to read
#   PADS_LAYER   routing layer of the pads (M4)
#   PADS_OUT     report file
# Fails when a pad lies partly outside its macro's pins, when a macro's
# orientation is not handled, or when no pad is found to judge.

proc fail {msg} {
  puts "macro_pads: FAIL: $msg"
  exit 1
}

if {[info exists ::env(PADS_DB)] && $::env(PADS_DB) ne ""} {
  read_db $::env(PADS_DB)
} elseif {[info exists ::env(PADS_DEF)]} {
  foreach lef $::env(PADS_LEFS) { read_lef $lef }
  read_def $::env(PADS_DEF)
} else {
  fail "neither PADS_DB nor PADS_DEF is set"
}
foreach var {PADS_LAYER PADS_OUT} {
  if {![info exists ::env($var)]} { fail "$var is not set" }
}
set layer $::env(PADS_LAYER)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block was read" }

# Macro-space rectangle into the die's space
proc place_rect {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set bx [$box xMin]
  set by [$box yMin]
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  switch -- [$inst getOrient] {
    R0   { return [list [expr {$bx + $x0}] [expr {$by + $y0}] [expr {$bx + $x1}] [expr {$by + $y1}]] }
    MY   { return [list [expr {$bx + $w - $x1}] [expr {$by + $y0}] [expr {$bx + $w - $x0}] [expr {$by + $y1}]] }
    MX   { return [list [expr {$bx + $x0}] [expr {$by + $h - $y1}] [expr {$bx + $x1}] [expr {$by + $h - $y0}]] }
    R180 { return [list [expr {$bx + $w - $x1}] [expr {$by + $h - $y1}] [expr {$bx + $w - $x0}] [expr {$by + $h - $y0}]] }
    default { fail "[$inst getName]: orientation [$inst getOrient] is not handled" }
  }
}

# Supply pin shapes of the black-box macros on the layer, by net
set macros {}
set pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geom [$mpin getGeometry] {
        if {[$geom getTechLayer] eq "NULL" || [[$geom getTechLayer] getName] ne $layer} continue
        dict lappend pins [$inst getName] [list [$net getName] \
          {*}[place_rect $inst [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]]]
      }
    }
  }
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}]
}

set judged 0
set good 0
set bad {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      lassign [$wire getViaXY] vx vy
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
        set pad [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        foreach inst $macros {
          set mb [$inst getBBox]
          if {![touches $pad [list [$mb xMin] [$mb yMin] [$mb xMax] [$mb yMax]]]} continue
          incr judged
          set held 0
          if {[dict exists $pins [$inst getName]]} {
            foreach pin [dict get $pins [$inst getName]] {
              if {[lindex $pin 0] eq [$net getName] && [inside $pad [lrange $pin 1 end]]} { set held 1; break }
            }
          }
          if {$held} { incr good } else { lappend bad [list [$net getName] [$via getName] [$inst getName] {*}$pad] }
        }
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PADS_OUT) w]
puts $out "macros [llength $macros]"
puts $out "pads_on_macros $judged"
puts $out "pads_inside_pins $good"
puts $out "pads_outside [llength $bad]"
foreach b $bad {
  lassign $b net name inst x0 y0 x1 y1
  puts $out [format "outside %s %s %s %.3f %.3f %.3f %.3f" $net $name $inst \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $out
puts "macro_pads: [llength $macros] macros, $judged pads on $layer over them, $good inside a pin of their net, [llength $bad] not"
if {$judged == 0} { fail "no supply via pad on $layer over a macro" }
if {[llength $bad] > 0} { fail "[llength $bad] pads lie partly outside their macro's pins on $layer (see $::env(PADS_OUT))" }
puts "macro_pads: PASS"
