# kenyaite_noc, functional mode (ps, fF)

# Network clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test controls
# Hold scan_en at 0, because in this mode it only steers the scan muxes and the
# clock gates' test enable. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode at 0, because it only bypasses the reset synchronisers for
# scan test, and mission mode always runs with it low.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The 64x64 register files have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Requester links
set l2_inputs [get_ports {l2_req_valid* l2_req_flit* l2_rsp_credit*}]
set l2_outputs [get_ports {l2_req_credit* l2_rsp_valid* l2_rsp_flit*}]
set_input_delay {*}$outside -max 300 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 300 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Channel links
set hbm_inputs [get_ports {hbm_req_credit* hbm_rsp_valid* hbm_rsp_flit*}]
set hbm_outputs [get_ports {hbm_req_valid* hbm_req_flit* hbm_rsp_credit*}]
set_input_delay {*}$outside -max 350 $hbm_inputs
set_input_delay {*}$outside -min 0 $hbm_inputs
set_output_delay {*}$outside -max 350 $hbm_outputs
set_output_delay {*}$outside -min 0 $hbm_outputs

# Scan chains 0 to 19 on clk, idle in this mode
set_input_delay {*}$outside -max 300 [get_ports {scan_in[19:0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[19:0]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[19:0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[19:0]}]

# Network reset
# rst_n is asynchronous and enters reset_sync, whose flops it clears directly.
# Bound it to one network period and drop hold, which the synchronised release
# makes meaningless.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set outside [at_mean_arrival reg_clk]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 4000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 4000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# Register port reset
# reg_rst_n is asynchronous. It clears its own reset_sync and enters a
# synchroniser on clk for the network-reset notice. Bound it like rst_n.
set_max_delay 833 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Scan chain 20 on reg_clk, idle in this mode
set_input_delay {*}$outside -max 300 [get_ports {scan_in[20]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[20]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[20]}]

# Crossings between clk and reg_clk
# The registered request, the register port's reset level and the echo of the
# network reset notice cross into clk through two-flop synchronisers. The write
# flag, address, data and reset mark are held on reg_clk and loaded on clk only
# once the synchronised request starts an access. The acknowledge, the network
# reset's hold level and its notice cross back through synchronisers, and the
# read data is held until the synchronised acknowledge loads it. Bound every
# crossing to one network period and drop hold.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
