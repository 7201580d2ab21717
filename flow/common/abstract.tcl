# Block views of one corner: Liberty timing model, and the abstract LEF once
source flow/common/libs.tcl
set out $::env(OUT_DIR)

read_db $::env(VIEW_DB)
source $platform/setRC.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

file mkdir $out/views
write_timing_model -library_name ${design}_$corner_tag $out/views/${design}_$corner_tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
