# Deliberate fault for scan_flops: one scan flop put back to a plain DFFHQN
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} {
    break
  }
}
set name [$inst getName]
set location [$inst getLocation]
set nets [dict create]
foreach term {D CLK QN} {
  dict set nets $term [[$inst findITerm $term] getNet]
}
odb::dbInst_destroy $inst
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
dict for {term net} $nets {
  [$plain findITerm $term] connect $net
}
