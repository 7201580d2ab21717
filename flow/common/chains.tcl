# Scan chains stitched by location

# The scan flops of each clock are dealt into one vertical strip per chain,
# with equal counts, and each chain runs north through the west half of its
# strip and back south through the east half, so that both of its ends lie
# near the scan pins. SDFH has only QN, so every stage inverts and the shift
# data alternates in sign along the chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return ""
}

# The tie nets held SI low until now
foreach net [$block getNets] {
  if {[string match scan_tie_* [$net getName]]} {
    $net setDoNotTouch false
  }
}

# Scan flops by clock
set domains [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots [$clock_net getName]]} {
    dict set roots [$clock_net getName] [clock_root $clock_net]
  }
  lassign [$inst getLocation] x y
  dict lappend domains [dict get $roots [$clock_net getName]] [list $x $y $inst]
}

dict for {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    utl::error FLW 50 "no scan flops on $clock"
  }
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  dict unset domains $clock
  set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  foreach chain $chains {
    set strip [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

    # Within each 5.4 um band, alternate the direction along x
    set order {}
    foreach part [list $north $south] {
      set bands [dict create]
      foreach flop $part {
        dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
      }
      set flip 0
      foreach key [dict keys $bands] {
        set members [lsort -integer -index 0 [dict get $bands $key]]
        if {$flip} {
          set members [lreverse $members]
        }
        lappend order {*}$members
        set flip [expr {!$flip}]
      }
    }

    # Stitch: scan_in, QN to SI along the chain, scan_out
    # The chain goes in front of the buffer that joined scan_in to scan_out.
    set through [[$block findInst "scan_through_$chain"] findITerm A]
    set previous [$through getNet]
    foreach flop $order {
      set si [[lindex $flop 2] findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[[lindex $flop 2] findITerm QN] getNet]
    }
    $through disconnect
    $through connect $previous
    utl::info FLW 51 "chain $chain on $clock: [llength $order] flops"
  }
}
if {[dict size $domains] > 0} {
  utl::error FLW 52 "scan flops on clocks without chains: [dict keys $domains]"
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
