name,figure,value
csa_port,bench_credit_return_cycles,3
csa_port,bench_cycles,10952
csa_port,bench_drain_cycles_per_line,4
csa_port,bench_pcrdgrant_cycles,5
csa_port,cell_area_um2,6065.63
csa_port,core_area_um2,8571.41
csa_port,die_area_um2,8976.61
csa_port,excepted_endpoints,0
csa_port,exceptions,4
csa_port,hold_slack_ns,0.007272
csa_port,period_ns,1.25
csa_port,power_mw,10.2961
csa_port,setup_slack_ns,0.194484
csa_port,synth_cells,29092
csa_port,timed_endpoints,34644
csa_port,wire_length_um,256269
csa_top,bench_credit_return_cycles,3
csa_top,bench_cycles,10952
csa_top,bench_drain_cycles_per_line,4
csa_top,bench_pcrdgrant_cycles,5
csa_top,cell_area_um2,11599.3
csa_top,core_area_um2,166091
csa_top,die_area_um2,167883
csa_top,excepted_endpoints,252
csa_top,exceptions,8
csa_top,hold_slack_ns,0.003153
csa_top,max_delays_ns,5
csa_top,period_ns,1.25
csa_top,power_mw,106.409
csa_top,setup_slack_ns,0.240404
csa_top,synth_cells,51274
csa_top,timed_endpoints,83702
csa_top,wire_length_um,1.95819e+06
