name,figure,value
kenyaite_noc,bench_cycles,3233
kenyaite_noc,bench_read_beats_per_port_cycle,0.421
kenyaite_noc,bench_request_latency_cycles,7
kenyaite_noc,bench_response_latency_cycles,11
kenyaite_noc,cell_area_um2,14373.2
kenyaite_noc,core_area_um2,129897
kenyaite_noc,die_area_um2,131615
kenyaite_noc,hold_slack_ns,0.003051
kenyaite_noc,period_ns,0.833
kenyaite_noc,power_mw,742.677
kenyaite_noc,setup_slack_ns,-0.002394
kenyaite_noc,synth_cells,66216
noc_quad,bench_cycles,3233
noc_quad,bench_read_beats_per_port_cycle,0.421
noc_quad,bench_request_latency_cycles,7
noc_quad,bench_response_latency_cycles,11
noc_quad,cell_area_um2,6831.82
noc_quad,core_area_um2,15365.3
noc_quad,die_area_um2,15912.3
noc_quad,excepted_endpoints,0
noc_quad,exceptions,2
noc_quad,hold_slack_ns,-0.018263
noc_quad,period_ns,0.833
noc_quad,power_mw,101.759
noc_quad,setup_slack_ns,-0.027106
noc_quad,synth_cells,34001
noc_quad,timed_endpoints,44068
noc_quad,wire_length_um,468767
