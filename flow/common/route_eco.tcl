# ECO on the routed database: hold, setup, data slew and clock slew
#
# The repair stage before this one only swaps threshold voltages, since a
# swap keeps every wire. What it cannot mend (hold, slew over the limit, a
# clock leaf too weak for its flops) needs cells added or resized, and so
# wires routed again. This stage makes those edits in one session and writes
# a database whose touched nets have no wire; eco_route.tcl then routes
# them.
#
# Targets come from eco_slacks.tcl, run at each corner in each mode as
# sign-off reads them (ECO_SLACKS, a list of its tables). This session loads
# the slow and fast corners together, whose input delays count from another
# reference register, so it uses only the changes of its own slacks: an
# endpoint's estimate is its single-corner figure plus the change that this
# session reads at that endpoint.
#
# Edits, in order:
# 1. Clock leaves. A clock buffer whose sinks read a slew over
#    ECO_CLOCK_SLEW ps at the typical corner (sign-off's clock slew limit is
#    judged there) takes the next larger size in clock_upsizes.
# 2. Data slew. A cell whose loads read a slew over the limit at any
#    corner takes the size two steps up in its family; a tie cell's long net
#    gets a tie cell at each load.
# 3. Hold. Each endpoint whose worst hold slack (any corner, either mode) is
#    under ECO_HOLD_TARGET gets delay cells in front of its pin, the
#    smallest that reaches the target while its setup slack at every corner
#    stays at ECO_SETUP_FLOOR or more; where no cell reaches the target the
#    largest that keeps setup is taken, and up to ECO_HOLD_STAGES cells are
#    chained.
# 4. Setup. A net with a slow wire on a failing path gives its failing
#    loads a copy of its driver placed among them; with fewer loads, its
#    driver takes a larger size.
#
# Placement: every cell that was placed keeps its place. Filler is taken
# out, old cells are locked, the legaliser places only the new and resized
# cells, and filler goes back into the gaps.

# Nets that lost a load to a new cell; their wires go with those of the
# changed cells' nets.
set edited_nets {}

# Edits by odb, which the timing engine follows: a new cell between a
# net and one of its load pins, and its removal.
proc db_iterm {name} {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set term [$inst findITerm [get_property $pin lib_pin_name]]
  if {$term eq "NULL"} {
    utl::error FLW 178 "pin $name not found in the database"
  }
  return $term
}
proc insert_cell {load cell inst_name net_name in_pin out_pin} {
  global block
  set db [ord::get_db]
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 179 "cell $cell not found"
  }
  set net [$load getNet]
  lappend ::edited_nets [$net getName]
  # Start a cell for a block's pin at that pin, since the block's origin
  # can lie hundreds of um away and the legaliser keeps the cell near it.
  set load_inst [$load getInst]
  if {[[$load_inst getMaster] isBlock]} {
    set box [$load getBBox]
  } else {
    set box [$load_inst getBBox]
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  set new_net [odb::dbNet_create $block $net_name]
  $load disconnect
  $load connect $new_net
  if {$in_pin ne ""} {
    [$inst findITerm $in_pin] connect $net
  }
  [$inst findITerm $out_pin] connect $new_net
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}
proc add_delay {name cell} {
  global serial
  incr serial
  set inst [insert_cell [db_iterm $name] $cell eco_hold_$serial eco_hold_net_$serial A Y]
  return [$inst getName]
}
proc remove_delay {inst_name} {
  global block
  set inst [$block findInst $inst_name]
  set in_term [$inst findITerm A]
  set out_term [$inst findITerm Y]
  set in_net [$in_term getNet]
  set out_net [$out_term getNet]
  set loads {}
  foreach term [$out_net getITerms] {
    if {$term ne $out_term} {
      lappend loads $term
    }
  }
  $in_term disconnect
  $out_term disconnect
  foreach term $loads {
    $term disconnect
    $term connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# The master two sizes up (steps) in an instance's family: the same name
# but for the size after its last "x", the same threshold voltage, ordered by
# width. Empty for a macro, a sequential cell or the largest size.
proc larger_master {inst steps} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return ""
  }
  set pattern {^(.*)x([0-9p]+f?)(_ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [$master getName] -> family - suffix]} {
    return ""
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp $pattern [$other getName] -> other_family - other_suffix]
          && $other_family eq $family && $other_suffix eq $suffix} {
        lappend sizes [list [$other getName] [$other getWidth]]
      }
    }
  }
  set sizes [lsort -integer -index 1 [lsort -index 0 $sizes]]
  set index [lsearch -index 0 $sizes [$master getName]]
  set pick [expr {min($index + $steps, [llength $sizes] - 1)}]
  if {$index < 0 || $pick == $index} {
    return ""
  }
  return [lindex $sizes $pick 0]
}

source flow/common/libs.tcl
source flow/common/reports.tcl
set out $::env(OUT_DIR)

read_db $::env(ECO_INPUT_DB)
source $platform/setRC.tcl
source flow/$::env(LEVEL)/clock.tcl
source flow/common/tree_constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
source flow/$::env(LEVEL)/route.tcl
source flow/$::env(LEVEL)/eco.tcl
foreach view $corners {
  read_spef -corner $view $::env(ECO_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set hold_target $::env(ECO_HOLD_TARGET)
set setup_floor $::env(ECO_SETUP_FLOOR)
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set hold_stages $::env(ECO_HOLD_STAGES)
set hold_cells $eco_hold_cells
if {![info exists eco_setup_upsize]} {
  set eco_setup_upsize 0
}
# The steps that the level takes (eco_steps), all four unless it names them
if {![info exists eco_steps]} {
  set eco_steps {clock slew hold setup}
}
utl::info FLW 191 "eco steps: $eco_steps"

# Single-corner tables
# hold: worst hold and worst setup slack of each listed endpoint over every
# table; slew and clock rows name pins.
set so_hold [dict create]
set so_setup [dict create]
set slew_pins {}
set clock_pins {}
set setup_misses [dict create]
set setup_worst [dict create]
foreach table $::env(ECO_SLACKS) {
  set stream [open $table]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set corner_of_table [lindex [split [file rootname [file tail $table]] _] 1]
  foreach line $lines {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      hold {
        lassign $fields - name hold setup
        if {![dict exists $so_hold $name] || $hold < [dict get $so_hold $name]} {
          dict set so_hold $name $hold
        }
        if {![dict exists $so_setup $name] || $setup < [dict get $so_setup $name]} {
          dict set so_setup $name $setup
        }
      }
      slew {
        lappend slew_pins [lindex $fields 1]
      }
      setup {
        lassign $fields - name setup
        if {![dict exists $setup_worst $name] || $setup < [dict get $setup_worst $name]} {
          dict set setup_worst $name $setup
        }
      }
      clock {
        if {$corner_of_table eq "typical"} {
          lappend clock_pins [lindex $fields 1]
        }
      }
      default {
        utl::error FLW 160 "unknown row in $table: $line"
      }
    }
  }
}
# Setup of each endpoint near hold: the least of its hold rows and its
# setup rows at every corner; the misses are the setup rows under 0.
dict for {name setup} $setup_worst {
  if {[dict exists $so_setup $name] && $setup < [dict get $so_setup $name]} {
    dict set so_setup $name $setup
  }
  if {$setup < 0} {
    dict set setup_misses $name $setup
  }
}
set slew_pins [lsort -unique $slew_pins]
set clock_pins [lsort -unique $clock_pins]
utl::info FLW 161 "eco targets: [dict size $so_hold] endpoints near hold, [dict size $setup_misses] setup misses, [llength $slew_pins] slew pins, [llength $clock_pins] clock pins over $clock_slew_limit ps"

# The session's own slacks at each listed endpoint before any edit
proc session_slacks {names} {
  set result [dict create]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      utl::error FLW 162 "endpoint $name not found"
    }
    dict set result $name [list [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  return $result
}
set base [session_slacks [dict keys $so_hold]]

# Cells before the edits
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before_count [llength [$block getInsts]]
report_worst_slack -max
report_worst_slack -min

# 1. Clock leaves
set upsized 0
set drivers {}
foreach name $clock_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
if {"clock" ni $eco_steps} {
  set drivers {}
}
foreach name [lsort -unique $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_upsizes $master]} {
    utl::warn FLW 163 "clock driver $name ($master) has no larger size; left as it is"
    continue
  }
  replace_cell $name [dict get $clock_upsizes $master]
  incr upsized
}
utl::info FLW 164 "eco clock: $upsized clock drivers upsized"

# 2. Data slew
# The drivers of the pins over the limit, as the session reads them
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  # A net driven by a port has no driver pin (the top's test_mode at 2c2ec20)
  if {$driver eq ""} {
    utl::info FLW 174 [format "eco slew pin %s: %.1f ps, net %s, driven by the port %s, %d loads" $name \
      [get_property $pin slew_max] [get_full_name $net] [get_full_name [get_ports -of_objects $net]] $loads]
    continue
  }
  utl::info FLW 174 [format "eco slew pin %s: %.1f ps, net %s, driver %s (%s), %d loads" $name \
    [get_property $pin slew_max] [get_full_name $net] [get_full_name $driver] \
    [get_property [get_cells -of_objects $driver] ref_name] $loads]
}
# A cell driving pins over the limit takes the size two steps up in its own
# family (larger_master), or the level's own table (data_upsizes) where it
# gives one; a tie cell's net gets a tie cell at each load.
# Ports and macro pins are left, and listed. The resizer's own
# repair_design is not used here: with no estimate in the session it times
# the nets it changes with wire load models (EST-0027), and on the routed
# partition it found 4 of the 43 pins.
set slew_drivers {}
set slew_left {}
if {"slew" ni $eco_steps} {
  set slew_pins {}
}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {[get_ports -quiet $name] eq ""} {
      utl::error FLW 175 "slew pin $name not found"
    }
    lappend slew_left "$name (a port)"
    continue
  }
  set net [get_nets -of_objects $pin]
  set net_drivers [get_pins -of_objects $net -filter "direction == output"]
  if {$net_drivers eq ""} {
    lappend slew_left "$name (driven by a port)"
    continue
  }
  foreach driver $net_drivers {
    lappend slew_drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
set data_upsized 0
set tie_nets 0
foreach name [lsort -unique $slew_drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    incr tie_nets
    continue
  }
  if {[info exists data_upsizes]} {
    set larger [expr {[dict exists $data_upsizes $master] ? [dict get $data_upsizes $master] : ""}]
  } else {
    set larger [larger_master $inst 2]
  }
  if {$larger eq ""} {
    lappend slew_left "$name ($master, no larger size)"
    continue
  }
  replace_cell $name $larger
  incr data_upsized
}
foreach line [lsort -unique $slew_left] {
  utl::info FLW 190 "eco slew left: $line"
}
# A tie cell's net: every load but the first gets a tie cell of its own,
# placed at the load.
set tie_serial 0
foreach name [lsort -unique $slew_drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![string match TIE* $master]} continue
  set out_pin [get_pins -of_objects $cell -filter "direction == output"]
  set port [get_property $out_pin lib_pin_name]
  set net [get_nets -of_objects $out_pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach load [lrange $loads 1 end] {
    incr tie_serial
    insert_cell [db_iterm [get_full_name $load]] $master eco_tie_$tie_serial eco_tie_net_$tie_serial "" $port
  }
}
utl::info FLW 177 "eco slew: $data_upsized drivers upsized, $tie_nets tie nets given a tie cell at each load"

# 3. Hold
# Delay cells at one endpoint, tried from the smallest; each trial is
# measured and taken out again unless it is kept.
set hold_count 0
set hold_fixed 0
set hold_partial {}
set hold_no_room {}
set serial 0
# The session's slacks after the clock and slew edits, against those
# before them: that change is added to each endpoint's single-corner figures.
set adjusted_hold [dict create]
set adjusted_setup [dict create]
set now [session_slacks [dict keys $so_hold]]
dict for {name figures} $now {
  lassign $figures now_min now_max
  lassign [dict get $base $name] base_min base_max
  dict set adjusted_hold $name [expr {[dict get $so_hold $name] + $now_min - $base_min}]
  dict set adjusted_setup $name [expr {[dict get $so_setup $name] + $now_max - $base_max}]
}

# A delay cell's own delay, from the timing arc of the placed trial cell:
# the least over both corners and edges (what hold gains at the fast
# corner) and the most (what setup loses at the slow one). The session's
# slack at the endpoint is not used for this: the net that the cell is cut
# into loses its extracted wire at the cut, so the endpoint reads faster
# than it will be once the cell is routed in its place.
proc cell_delays {inst_name} {
  set edges [get_timing_edges -from [get_pins $inst_name/A] -to [get_pins $inst_name/Y]]
  if {[llength $edges] == 0} {
    utl::error FLW 184 "no timing arc through $inst_name"
  }
  set least 1e9
  set most -1e9
  foreach edge $edges {
    foreach property {delay_min_rise delay_min_fall} {
      set least [expr {min($least, [get_property $edge $property])}]
    }
    foreach property {delay_max_rise delay_max_fall} {
      set most [expr {max($most, [get_property $edge $property])}]
    }
  }
  return [list $least $most]
}
set order {}
dict for {name hold} $adjusted_hold {
  lappend order [list $name $hold]
}
if {"hold" ni $eco_steps} {
  set order {}
}
foreach entry [lsort -real -index 1 $order] {
  set name [lindex $entry 0]
  set hold [dict get $adjusted_hold $name]
  set setup [dict get $adjusted_setup $name]
  if {$hold >= $hold_target} continue
  incr hold_count
  set stage 0
  while {$hold < $hold_target && $stage < $hold_stages} {
    # The smallest cell that reaches the target, else the largest that
    # keeps setup; each trial cell is measured and taken out again.
    set kept ""
    set kept_estimate {}
    foreach cell $hold_cells {
      set inst_name [add_delay $name $cell]
      lassign [cell_delays $inst_name] least most
      remove_delay $inst_name
      set new_hold [expr {$hold + $least}]
      set new_setup [expr {$setup - $most}]
      if {$new_setup < $setup_floor} break
      set kept $cell
      set kept_estimate [list $new_hold $new_setup]
      if {$new_hold >= $hold_target} break
    }
    if {$kept eq ""} break
    add_delay $name $kept
    lassign $kept_estimate hold setup
    incr stage
  }
  dict set adjusted_hold $name $hold
  dict set adjusted_setup $name $setup
  if {$stage == 0} {
    lappend hold_no_room [format "%s (hold %.1f, setup %.1f)" $name $hold $setup]
  } elseif {$hold >= $hold_target} {
    incr hold_fixed
  } else {
    lappend hold_partial [format "%s (hold %.1f, setup %.1f)" $name $hold $setup]
  }
}
utl::info FLW 165 "eco hold: $hold_count endpoints under $hold_target ps, $hold_fixed brought to it, [llength $hold_partial] partly, [llength $hold_no_room] with no setup room"
foreach line $hold_partial {
  utl::info FLW 166 "eco hold partly: $line"
}
foreach line $hold_no_room {
  utl::info FLW 167 "eco hold no room: $line"
}

# 4. Setup: the far loads of a net on a failing path get a driver of their
# own. On each failing endpoint's worst path (the session's), a net whose
# wire from its driver to the path's load takes ECO_SPLIT_WIRE ps or more at
# the slow corner, with ECO_SPLIT_FANOUT loads or more, is split: its loads
# whose setup slack is under ECO_SPLIT_SLACK ps go to a copy of the driver
# placed among them, whose inputs join the driver's. Flops and ports are not
# copied. The session cannot time the moved loads' new wire (it has none
# until it is routed), so only the sign-off run after the route judges
# this step.
set split_wire $::env(ECO_SPLIT_WIRE)
set split_fanout $::env(ECO_SPLIT_FANOUT)
set split_slack $::env(ECO_SPLIT_SLACK)
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
set split_nets {}
set setup_upsized {}
set order {}
dict for {name setup} $setup_misses {
  lappend order [list $name $setup]
}
if {"setup" ni $eco_steps} {
  set order {}
}
foreach entry [lsort -real -index 1 $order] {
  set name [lindex $entry 0]
  set ends [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} continue
  set pins [[[lindex $ends 0] path] pins]
  # From the startpoint to the endpoint
  if {[get_full_name [lindex $pins 0]] eq $name} {
    set pins [lreverse $pins]
  }
  set previous ""
  set candidates {}
  foreach pin $pins {
    if {$previous ne "" && [get_property $pin direction] eq "input"
        && [get_property $previous direction] eq "output"} {
      lappend candidates [list $previous $pin]
    }
    set previous $pin
  }
  foreach pair $candidates {
    lassign $pair driver load
    set wire [expr {[pin_arrival $load] - [pin_arrival $driver]}]
    if {$wire < $split_wire} continue
    set net [get_nets -of_objects $driver]
    set net_name [get_full_name $net]
    if {$net_name in $split_nets} continue
    if {[$driver is_top_level_port]} continue
    set cell [get_cells -of_objects $driver]
    set driver_inst [sta::sta_to_db_inst $cell]
    if {[[$driver_inst getMaster] getType] ne "CORE" || [[$driver_inst getMaster] isSequential]} continue
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] < $split_fanout} {
      # A net with few loads: its driver takes a larger size instead, where
      # the level asks for it (eco_setup_upsize)
      if {$eco_setup_upsize && [get_full_name $cell] ni $setup_upsized} {
        set larger [larger_master $driver_inst 2]
        if {$larger ne ""} {
          replace_cell [get_full_name $cell] $larger
          lappend setup_upsized [get_full_name $cell]
        }
      }
      continue
    }
    lappend split_nets $net_name
  }
}
set split_serial 0
foreach net_name $split_nets {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set far {}
  lappend edited_nets [[sta::sta_to_db_net $net] getName]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $load slack_max] < $split_slack} {
      lappend far [db_iterm [get_full_name $load]]
    }
  }
  set count [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {[llength $far] < 2 || [llength $far] >= $count} {
    utl::info FLW 187 "eco split: $net_name left, [llength $far] of $count loads under $split_slack ps"
    continue
  }
  incr split_serial
  set copy [odb::dbInst_create $block [$inst getMaster] eco_split_$split_serial]
  set copy_net [odb::dbNet_create $block eco_split_net_$split_serial]
  set out_term ""
  foreach term [$inst getITerms] {
    set term_net [$term getNet]
    if {$term_net eq "NULL" || [$term_net getSigType] in {POWER GROUND}} continue
    if {[$term isOutputSignal]} {
      set out_term [[$term getMTerm] getName]
    } else {
      [$copy findITerm [[$term getMTerm] getName]] connect $term_net
    }
  }
  [$copy findITerm $out_term] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach term $far {
    set box [[$term getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
    $term disconnect
    $term connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  utl::info FLW 188 "eco split: $net_name, [llength $far] of $count loads to eco_split_$split_serial ([[$inst getMaster] getName])"
}
utl::info FLW 189 "eco setup: [dict size $setup_misses] endpoints miss, [llength $split_nets] nets on their paths with a slow wire and $split_fanout loads or more, $split_serial split; [llength $setup_upsized] drivers of such nets with fewer loads upsized"

# Estimates after the edits: each listed endpoint's single-corner figures
# with the changes above
report_worst_slack -max
report_worst_slack -min
set ranked {}
dict for {name hold} $adjusted_hold {
  lappend ranked [list $name $hold [dict get $adjusted_setup $name]]
}
set ranked [lsort -real -index 1 $ranked]
foreach entry [lrange $ranked 0 4] {
  utl::info FLW 183 [format "eco estimate: %s hold %.1f ps, setup %.1f ps" {*}$entry]
}
set worst_hold [lindex $ranked 0 1]
set worst_setup [lindex [lsort -real -index 2 $ranked] 0 2]
utl::info FLW 168 [format "eco estimate at the listed endpoints: worst hold %.1f ps, worst setup %.1f ps" $worst_hold $worst_setup]

# Changed cells and the nets whose wires go
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed [expr {$before_count + [llength $added] - [llength [$block getInsts]]}]
utl::info FLW 169 "eco cells: [llength $added] added, [llength $resized] resized, $removed removed"
if {$removed != 0} {
  utl::error FLW 170 "the eco removed $removed cells"
}

# Placement: only added and resized cells move
set fillers {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  foreach size {x10 x6 x4 x2 x1} {
    lappend fillers DECAP${size}_ASAP7_75t_$tag
  }
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
remove_fillers
set changed [concat $added $resized]
set held {}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  if {$inst in $changed} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $resized {
  $inst setPlacementStatus PLACED
}
detailed_placement {*}$legalise_options
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
set far 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[$inst getLocation] ne [dict get $places $name]} {
    if {$inst ni $resized} {
      utl::error FLW 171 "$name moved in legalisation, though it was locked"
    }
    incr moved
    lassign [dict get $places $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set far [expr {max($far, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
  }
}
utl::info FLW 172 [format "eco placement: %d resized cells moved, at most %.2f um; no other cell moved" $moved $far]
filler_placement $fillers
global_connect
check_placement -verbose

# Wires off every signal net on a changed cell
set cleared 0
set touched {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$net in $touched} continue
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
foreach name [lsort -unique $edited_nets] {
  set net [$block findNet $name]
  # A trial cell's net is gone again
  if {$net eq "NULL" || $net in $touched} continue
  lappend touched $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 173 "eco wires: [llength $touched] nets on changed cells or with loads moved, $cleared of them lost their wire"

set stream [open $out/reports/5_eco_changes.txt w]
puts $stream "added [llength $added]"
puts $stream "resized [llength $resized]"
puts $stream "clock_upsized $upsized"
puts $stream "hold_endpoints $hold_count"
puts $stream "hold_fixed $hold_fixed"
puts $stream "hold_partial [llength $hold_partial]"
puts $stream "hold_no_room [llength $hold_no_room]"
puts $stream "setup_misses [dict size $setup_misses]"
puts $stream "nets_split $split_serial"
puts $stream "nets_rerouted [llength $touched]"
puts $stream [format "estimate_hold_ps %.1f" $worst_hold]
puts $stream [format "estimate_setup_ps %.1f" $worst_setup]
close $stream
write_db $out/5_eco_edit.odb
