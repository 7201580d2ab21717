# noc_quad ECO settings on the routed database

# ECO on the routed database (route_eco.tcl)
# Delay cells for hold, from the smallest delay up. The HB cells are the
# library's delay cells; repair before routing leaves them out with every
# other *xp* cell, and only this stage adds them.
set eco_hold_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# A clock driver over the clock slew limit takes the next size of its kind.
# A BUFx12 leaf goes straight to BUFx24: the worst leaf spans 96 um with
# 24 flops and reads 85 ps at the typical corner, against 60.
set clock_upsizes [dict create \
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
  BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL \
  ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL \
  ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL \
  ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL \
  ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL]
# A buffer whose loads read a slew over the limit takes the size two steps
# up (the worst read 11% over the limit).
set data_upsizes [dict create]
foreach vt {L R SL} {
  set sizes {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  for {set i 0} {$i < [llength $sizes] - 1} {incr i} {
    set up [lindex $sizes [expr {min($i + 2, [llength $sizes] - 1)}]]
    dict set data_upsizes [lindex $sizes $i]_ASAP7_75t_$vt ${up}_ASAP7_75t_$vt
  }
}

# Steps taken. With all four (clock leaves, slew, hold and setup splits),
# the route of the 524 touched nets took long detours where the nets were
# large: a BUFx24 clock leaf's net went from 19.7 to 38.1 fF of wire, and a
# split net kept 44 loads on 63 fF with 258 ps of wire at SS, so the final
# stage read setup -168.1 ps and hold -194.3 ps (runs/partition_closure.rst,
# 'ECO on the routed partition'). Only the hold cells, whose nets are short,
# are kept.
set eco_steps {hold}
