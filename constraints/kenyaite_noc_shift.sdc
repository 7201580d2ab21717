# kenyaite_noc, scan shift mode (ps, fF)

# Network clock, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test controls
# Hold scan_en at 1, because this mode times the chains while they shift.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1, as the tester does for the whole scan test, so that the
# reset synchronisers are bypassed.
set_case_analysis 1 [get_ports test_mode]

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

# Network ports and scan chains 0 to 19
set clk_inputs [get_ports {l2_req_valid* l2_req_flit* l2_rsp_credit* hbm_req_credit* hbm_rsp_valid* hbm_rsp_flit* scan_in[19:0]}]
set clk_outputs [get_ports {l2_req_credit* l2_rsp_valid* l2_rsp_flit* hbm_req_valid* hbm_req_flit* hbm_rsp_credit* scan_out[19:0]}]
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Network reset
# rst_n stays asynchronous while the chains shift. With test_mode high it also
# passes the reset synchronisers, so the same bound covers the bypass.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set outside [at_mean_arrival reg_clk]

# Register port and scan chain 20
set reg_clk_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[20]}]
set reg_clk_outputs [get_ports {reg_ack reg_rdata* scan_out[20]}]
set_input_delay {*}$outside -max 3000 $reg_clk_inputs
set_input_delay {*}$outside -min 0 $reg_clk_inputs
set_output_delay {*}$outside -max 3000 $reg_clk_outputs
set_output_delay {*}$outside -min 0 $reg_clk_outputs

# Register port reset
# reg_rst_n stays asynchronous while the chains shift. Bound it like rst_n.
set_max_delay 833 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# The registered request and the register port's reset level cross into clk
# through two-flop synchronisers. The write flag, address and data are held on
# reg_clk from the request's edge and loaded on clk only once the synchronised
# request starts an access. The acknowledge crosses back through a
# synchroniser, and the read data is held until the synchronised acknowledge
# loads it. Bound every crossing to one network period and drop hold.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
