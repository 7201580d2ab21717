# kenyaite_noc clock tree

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M4
# and M5, and M5 has 19.
set_wire_rc -clock -layer M5

set macro_clock_pins {rclk wclk}
set cts_options {-root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable}

# Hold inside a partition reads a few ps worse in flat timing than alone.
set hold_margin 6

# Register file clocks, see cts.tcl
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_levels 2

# Partition clocks
# The partitions come off the clock before the tree (cts.tcl), so that the
# tree builder does not delay the top's register tree to their insertion.
# Once the tree stands, each partition's clock pin gets a chain of its own
# from the clock port: repeaters about every block_clock_step um along the
# strip and up to the pin, then delay buffers at the root end until the
# pin's arrival plus the partition's internal insertion (the mean of the
# clock tree paths in its slow view) is within block_clock_tolerance ps of
# the mean arrival at the top's clk flops. The plan asks for the top's
# registers to be balanced to the partitions' internal insertion.
set block_clock_masters {noc_quad}
set block_clock_pin clk
set block_clock_buffer BUFx12_ASAP7_75t_L
set block_clock_step 80.0
set block_clock_tolerance 12.0
set block_clock_view build/noc_quad/views/noc_quad_SS.lib

# Mean of the min and max clock tree paths of a block's Liberty view, in ps
proc block_internal_insertion {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set values {}
  foreach {match kind body} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path\s*;([^\}]*)} $text] {
    foreach {all value} [regexp -all -inline {values\s*\(\s*"([0-9.eE+-]+)"\s*\)} $body] {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    utl::error FLW 73 "no clock tree path in $path"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean slow-corner arrival at the clock pins of the flops on clk, in ps
# (clock gates left out)
proc flop_clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 74 "no flop on clk has a clock arrival"
  }
  return [list [expr {$sum / $count}] $count]
}

proc block_clock_buffer_at {name x y from_net to_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::block_clock_buffer]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc attach_block_clocks {entries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set internal [block_internal_insertion $::block_clock_view]
  lassign [flop_clock_mean] flop_mean flop_count
  set target [expr {$flop_mean - $internal}]
  utl::info FLW 75 [format "top flops on clk: %d, mean arrival %.1f ps; partition insertion %.1f ps; pin target %.1f ps" \
    $flop_count $flop_mean $internal $target]
  set port [$block findBTerm clk]
  set root_net [$port getNet]
  set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  # Rows just above the south edge
  set root_y [expr {[$port_box yMax] + 2 * $dbu}]
  set step [expr {int($::block_clock_step * $dbu)}]
  foreach entry $entries {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {[$pin_box yMin] - 2 * $dbu}]
    # Repeater points along the strip, then up to the pin
    set points [list [list $root_x $root_y]]
    set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    for {set k 1} {$k < $count} {incr k} {
      set along [expr {$k * double($length) / $count}]
      set dx [expr {abs($pin_x - $root_x)}]
      if {$along <= $dx} {
        set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * $along}]
        set y $root_y
      } else {
        set x $pin_x
        set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * ($along - $dx)}]
      }
      lappend points [list $x $y]
    }
    lappend points [list $pin_x $pin_y]
    # Chain: root net, one buffer a point, the block's pin at the end
    set from $root_net
    set index 0
    set first ""
    foreach point $points {
      set to [odb::dbNet_create $block ${name}_clock_$index]
      $to setSigType CLOCK
      lassign $point x y
      set buffer [block_clock_buffer_at ${name}_clock_buffer_$index $x $y $from $to]
      if {$first eq ""} {
        set first $buffer
      }
      set from $to
      incr index
    }
    $iterm connect $from
    # Delay buffers at the root end until the pin reaches its target: one
    # to measure a buffer's delay, then the estimated rest, then up to two
    # corrections.
    estimate_parasitics -placement
    set pin [get_pins $name/$::block_clock_pin]
    set arrival [get_property $pin arrival_max_rise]
    set added 0
    set each 0.0
    set rounds 0
    while {$arrival < $target - $::block_clock_tolerance && $rounds < 4} {
      if {$added == 0 || $each <= 0} {
        set more 1
      } else {
        set more [expr {max(1, int(round(($target - $arrival) / $each)))}]
      }
      set before $arrival
      for {set k 0} {$k < $more} {incr k} {
        set old_net [[$first findITerm A] getNet]
        set new_net [odb::dbNet_create $block ${name}_clock_delay_$added]
        $new_net setSigType CLOCK
        [$first findITerm A] disconnect
        [$first findITerm A] connect $new_net
        set first [block_clock_buffer_at ${name}_clock_delay_buffer_$added $root_x $root_y $old_net $new_net]
        incr added
      }
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
      if {$more == 1 && $added == 1} {
        set each [expr {$arrival - $before}]
      }
      incr rounds
    }
    utl::info FLW 76 [format "%s clock pin: %d repeaters, %d delay buffers, arrival %.1f ps against %.1f" \
      $name [llength $points] $added $arrival $target]
  }
}
