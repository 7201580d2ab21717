# noc_quad power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps carry the block pins that the top's via stacks land on, and
# every strap has stacks of its own (signoff/noc_quad.toml), so the straps
# need no M4 mesh between them. Each rail meets an M5 strap every 5.4 um
# through a stack from M2. Without M4 straps no rail lies beneath one, where
# a stack could not pass, and M3 and M4 are left to the signal routes.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' M3 and M4 pads are centred on routing tracks (-ongrid).
# pdngen's default put each M4 pad midway between two M4 tracks, and the
# detailed router's last markers then stayed for twenty passes as shorts
# and spacing to those pads beside one strap pair in u_rsp1
# (runs/partition_closure.rst, 'Detailed route of the rebuilt partition').
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}

# Reorder macros
# Their supply pins are M4 bars across the whole macro, reached from the M5
# straps that pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
