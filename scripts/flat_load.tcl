# Flat view of one level in sta, hardened partitions read as their own netlists
#
# The caller sets check (FLAT or CLOCK), which starts every verdict line.

proc stop {message} {
  puts "$::check FAIL $message"
  exit 1
}

# A Tcl error anywhere is a failure, never a pass
proc guarded {body} {
  if {[catch {uplevel #0 $body} message]} {
    stop "error: $message"
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {kind path} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "missing $kind: $path"
  }
}

# A warning while reading a netlist, parasitics or constraints means a name
# that did not match
proc quiet_read {what body} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $body} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    stop "$what: $message"
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings > 0} {
    stop "$what: $warnings warnings, first: [lindex [split [string trim $text] \n] 0]"
  }
}

# The level's SPEF first, then each partition copy
proc read_parasitics {} {
  quiet_read "SPEF $::level_spef" [list read_spef $::level_spef]
  dict for {name module} $::copies {
    set path [dict get $::block_spef $module]
    quiet_read "SPEF $path for $name" [list read_spef -path $name $path]
  }
}

proc no_loads {name} {
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    return 0
  }
  if {[llength $net] != 1} {
    return 1
  }
  # A pin into a partition counts as a load
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other is_hierarchical] || [get_property $other direction] ne "output"} {
      return 0
    }
  }
  return [expr {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0}]
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set started [clock seconds]

guarded {
  # Inputs
  if {![info exists ::env(FLOW_HOME)]} {
    stop "FLOW_HOME is not set"
  }
  set design [setting FLAT_DESIGN ""]
  if {$design eq ""} {
    stop "FLAT_DESIGN is not set (noc_quad or kenyaite_noc)"
  }
  need_file "level settings" flow/$design/setup.tcl
  source flow/$design/setup.tcl
  set mode [setting FLAT_MODE func]
  # The mode's SDC files, as the sign-off configuration lists them: the
  # top's func mode also reads its scan-idle file, which cuts setup from
  # scan_in (FLAT_SDC, one file or several, overrides them).
  set mode_sdcs [dict create \
    noc_quad,func {constraints/noc_quad.sdc} \
    noc_quad,shift {constraints/noc_quad_shift.sdc} \
    kenyaite_noc,func {constraints/kenyaite_noc.sdc constraints/kenyaite_noc_scan_idle.sdc} \
    kenyaite_noc,shift {constraints/kenyaite_noc_shift.sdc}]
  if {![dict exists $mode_sdcs $design,$mode]} {
    stop "no constraints listed for $design in mode $mode"
  }
  set sdc_file [setting FLAT_SDC [dict get $mode_sdcs $design,$mode]]
  set netlist [setting FLAT_NETLIST build/$design/6_final.v]
  set level_spef [setting FLAT_SPEF build/$design/6_final.spef]
  set fault [setting FLAT_FAULT ""]
  if {$fault eq ""} {
    set out [setting FLAT_OUT build/timing/$design/$mode]
  } else {
    set out [setting FLAT_OUT build/timing/faults/[file rootname [file tail $fault]]]
  }
  set corners {slow fast}

  # Partitions, each from its own netlist and SPEF
  set blocks $blackbox_modules
  if {[llength $blocks] > 1} {
    stop "FLAT_BLOCK_NETLIST and FLAT_BLOCK_SPEF name one partition, and $design has [llength $blocks]"
  }
  set block_netlist {}
  set block_spef {}
  foreach block $blocks {
    dict set block_netlist $block [setting FLAT_BLOCK_NETLIST build/$block/6_final.v]
    dict set block_spef $block [setting FLAT_BLOCK_SPEF build/$block/6_final.spef]
  }

  foreach file $sdc_file {
    need_file "$mode constraints" $file
  }
  need_file "netlist of $design" $netlist
  dict for {block path} $block_netlist {
    need_file "netlist of $block" $path
  }
  file mkdir $out
  puts "$check $design $mode: netlist $netlist, SPEF $level_spef, constraints $sdc_file"
  dict for {block path} $block_netlist {
    puts "$check $block: netlist $path, SPEF [dict get $block_spef $block]"
  }

  # Liberty, slow and fast
  # Only the cells and the register files are read. A partition's own
  # Liberty view would shadow its netlist, so it is left out.
  suppress_msg 1212
  define_corners {*}$corners
  set lib_dir $platform/lib/NLDM
  foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt $vt_list {
      lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files {*}$macro_libs
    foreach file $files {
      need_file "Liberty" $file
      read_liberty -corner $corner $file
    }
  }

  # Netlists
  quiet_read "netlist $netlist" [list read_verilog $netlist]
  dict for {block path} $block_netlist {
    quiet_read "netlist $path" [list read_verilog $path]
  }
  sta::redirect_string_begin
  set linked [link_design -no_black_boxes $design]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {!$linked} {
    stop "link of $design failed: [lindex [split [string trim $text] \n] 0]"
  }
  set leaf_count 0
  set unlinked {}
  set block_instances {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
      lappend block_instances [get_full_name $instance] [get_property $instance ref_name]
    } elseif {[get_property $instance liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $instance]
    } else {
      incr leaf_count
    }
  }
  if {[llength $unlinked] > 0} {
    stop "[llength $unlinked] instances without a Liberty cell, first [lindex $unlinked 0]"
  }

  # Partition copies, each read with its partition's SPEF
  set copies {}
  foreach {name module} $block_instances {
    if {$module in $blocks} {
      lappend copies $name $module
    }
  }
  foreach block $blocks {
    if {$block ni [dict values $copies]} {
      stop "no instance of $block in $design"
    }
  }
  puts "$check linked $design at [elapsed]: $leaf_count cells, partition copies: [dict keys $copies]"

  # Deliberate fault, for the cases that show a check failing
  if {$fault ne ""} {
    need_file "fault case" $fault
    puts "$check fault case $fault"
    source $fault
  }

  # Parasitics
  # ASAP7 has one extraction rule set, so one SPEF serves both corners. It
  # is read without -corner, because in this sta each read_spef -corner
  # starts a new set for that corner and drops what was read before.
  # The level's SPEF must come first. A partition's read adds its side of
  # each boundary net to the net above, and a later read of the level's
  # SPEF replaces those nets with the level's side alone.
  need_file "SPEF of $design" $level_spef
  dict for {block path} $block_spef {
    need_file "SPEF of $block" $path
  }
  read_parasitics
  puts "$check parasitics read ([elapsed])"

  # Constraints
  set ::clock_tree_built 1
  foreach file $sdc_file {
    quiet_read "constraints $file" [list read_sdc $file]
  }
  set_propagated_clock [all_clocks]
  puts "$check constraints read ([elapsed])"

  # The register files have a typical view only. The top's constraints
  # derate their own, and the partitions' take the same 10% here that the
  # partition's constraints give them.
  foreach lib $macro_libs {
    set master [file rootname [file tail $lib]]
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
  }

  # Read the parasitics again, because the constraints set port loads after
  # their first timing update, and the port nets keep their old reduced
  # models until then.
  read_parasitics

  # Annotation, at both corners
  foreach corner $corners {
    sta::set_cmd_scene [sta::find_scene $corner]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set counts {}
    foreach kind {unannotated {partially unannotated}} {
      if {![regexp "Found (\\d+) $kind drivers" $text -> count]} {
        stop "annotation report at $corner not understood: [string range $text 0 200]"
      }
      lappend counts $count
    }
    lassign $counts unannotated partial

    # A driver whose net has no load has nothing to annotate
    set open_nets 0
    set missing {}
    set partial_start [string first "partially unannotated" $text]
    foreach {line name} [regexp -all -inline -line -indices {^ (\S+)$} $text] {
      set name [string range $text {*}$name]
      if {[lindex $line 0] < $partial_start && [no_loads $name]} {
        incr open_nets
        continue
      }
      lappend missing $name
      if {[llength $missing] == 5} break
    }
    if {[llength $missing] > 0} {
      stop "$corner: $unannotated unannotated and $partial partially unannotated drivers, first with a load: [join $missing {, }]"
    }
    if {$open_nets != $unannotated + $partial} {
      stop "annotation report at $corner lists $open_nets drivers for $unannotated unannotated and $partial partially unannotated"
    }
    puts "$check $corner: every driver with a load annotated, $open_nets drivers without a load ([elapsed])"
  }
  sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]
}
