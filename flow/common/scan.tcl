# Scan flops and clock gate test enables
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "no scan_en net in $design"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$primary_tag]

# Swap DFFHQN for its SDFH twin
# SI is tied low for now, with one tie cell for each instance of the
# netlist's hierarchy so that the tie nets stay local; the chains are
# stitched by location later.
set swapped 0
set kept 0
set ties [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set group ""
  regexp {^(.*)[/.][^/.]*$} $name -> group
  if {![dict exists $ties $group]} {
    set tie [odb::dbInst_create $block $tie_master "scan_tie_[dict size $ties]"]
    set tie_net [odb::dbNet_create $block "scan_tie_[dict size $ties]_lo"]
    [$tie findITerm L] connect $tie_net
    dict set ties $group $tie_net
  }

  set nets [dict create]
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $ties $group]
  incr swapped
}
dict for {group net} $ties {
  set_dont_touch [get_nets [$net getName]]
}

# Chain ends
# The RTL joins each scan_in to its scan_out. A buffer takes that join over,
# so that both ports get their own nets now and their port buffers at
# placement; the chains are later stitched in front of it.
set through_master [$db findMaster BUFx4_ASAP7_75t_$primary_tag]
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_in getNet] ne [$scan_out getNet]} {
      utl::error FLW 13 "scan_out\[$chain\] is not joined to scan_in\[$chain\]"
    }
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_through_${chain}_out"]
    $scan_out connect $out_net
    set through [odb::dbInst_create $block $through_master "scan_through_$chain"]
    [$through findITerm A] connect [$scan_in getNet]
    [$through findITerm Y] connect $out_net
  }
}

# Clock gate test enables
# Yosys ties SE low on the gates it infers; the RTL's own gates already
# take scan_en.
set rewired 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} {
    continue
  }
  if {$net ne "NULL"} {
    $se disconnect
  }
  $se connect $scan_enable
  incr rewired
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Every flop left outside the chains must be a synchroniser stage
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name]} {
    incr plain
  }
}
utl::info FLW 11 "scan: $swapped flops swapped to SDFH, $kept synchroniser flops kept, $rewired of $gates clock gates given scan_en"
if {$plain != $kept} {
  utl::error FLW 12 "scan: [expr {$plain - $kept}] plain flops are neither swapped nor synchroniser stages"
}
