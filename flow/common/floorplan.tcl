# Floorplan stage: netlist, scan swap, outline, macros, pins, taps, grid
source flow/common/libs.tcl
source flow/common/pins.tcl
source flow/common/macros.tcl
source flow/common/reports.tcl
set out $::env(OUT_DIR)

read_verilog $out/1_synth.v
link_design $design
set_dont_use $repair_dont_use
source $platform/setRC.tcl
source flow/common/constraints.tcl
report_area_use $out/reports/1_synth_area.txt

source flow/common/scan.tcl
source flow/$::env(LEVEL)/floorplan.tcl
source flow/$::env(LEVEL)/pdn.tcl

report_area_use $out/reports/2_floorplan_area.txt
write_db $out/2_floorplan.odb
write_sdc -no_timestamp $out/2_floorplan.sdc
