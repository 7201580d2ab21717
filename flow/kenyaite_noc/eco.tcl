# kenyaite_noc ECO settings on the routed database (route_eco.tcl)

# Delay cells for hold, from the smallest delay up, as in the partition
set eco_hold_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# A clock driver over the clock slew limit takes the next size of its kind.
set clock_upsizes [dict create]
foreach vt {L SL} {
  foreach {from to} {BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5} {
    dict set clock_upsizes ${from}_ASAP7_75t_$vt ${to}_ASAP7_75t_$vt
  }
}
# Data slew: every driver takes the size two steps up in its own family
# (no data_upsizes table). Setup: the top's slow wires are the links'
# placement buffers, one load each, so their drivers take a larger size.
set eco_setup_upsize 1
