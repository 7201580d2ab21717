# Macro lookup by connectivity

# Returns the macro instance found first when walking back from a net through
# the drivers' inputs, at most `depth` cells deep.
proc macro_behind {net depth} {
  set front [list $net]
  set seen [dict create]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return $inst
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && ![$input isClocked] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return NULL
}
