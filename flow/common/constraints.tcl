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
