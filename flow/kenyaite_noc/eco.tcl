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
# (no data_upsizes table).

# Steps taken
# The setup step upsized the two buffers of one link credit, and the router
# laid their nets again with detours (36 to 42 fF on the leg across a
# partition), so that path went from -2.5 ps after repair to -80.5 ps at
# the final stage (runs/top_closure.rst). Setup is left to repair before
# the ECO.
set eco_steps {clock slew hold}
