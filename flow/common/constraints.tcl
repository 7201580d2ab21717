# Constraints of the flow stages
# The mode's SDC holds scan_en at 0. The flow lets it switch, so that repair
# buffers the enable net and later stages see the scan paths. It settles
# within the shift mode's 10 ns period, so its paths get seven network
# cycles, about the shift budget.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
set_multicycle_path -setup 7 -from [get_ports scan_en]
set_multicycle_path -hold 6 -from [get_ports scan_en]
# At the top, the bound of one network period from clk to reg_clk is a max
# delay, which outranks any multicycle path, so the enable's paths into the
# reg_clk flops would get 833 ps. A max delay of the same seven cycles that
# names the port outranks the clock-to-clock bound.
if {[llength [get_clocks -quiet reg_clk]] > 0} {
  set_max_delay [expr {7 * [get_property [get_clocks clk] period]}] -from [get_ports scan_en] -to [get_clocks reg_clk]
}
# Scan ports
# At the top the scan pins stand on the west edge, and the chains that run
# inside the partitions start and end up to 540 um away. Those paths only
# switch in shift mode, whose 10 ns period less its 3 ns port budgets
# leaves 7 ns; the flow gives them scan_port_cycles network cycles (5.8 ns
# for 7), with hold at the usual edge so that they still get hold repair.
# The shift mode's own SDC times them at sign-off.
if {[info exists scan_port_cycles]} {
  set_multicycle_path -setup $scan_port_cycles -from [get_ports scan_in*]
  set_multicycle_path -hold [expr {$scan_port_cycles - 1}] -from [get_ports scan_in*]
  set_multicycle_path -setup $scan_port_cycles -to [get_ports scan_out*]
  set_multicycle_path -hold [expr {$scan_port_cycles - 1}] -to [get_ports scan_out*]
}
