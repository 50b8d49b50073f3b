name,figure,value
csa_port,bench_comp_wait_cycles,229
csa_port,bench_credit_return_cycles,3
csa_port,bench_cycles,29285
csa_port,bench_drain_cycles_per_line,4
csa_port,bench_drain_one_port_cycles_per_line,7.92
csa_port,bench_drain_three_ports_cycles_per_line,4
csa_port,bench_drain_two_ports_cycles_per_line,4
csa_port,bench_pcrdgrant_cycles,6
csa_port,cell_area_um2,6135.72
csa_port,core_area_um2,8772.84
csa_port,die_area_um2,8976.61
csa_port,excepted_endpoints,0
csa_port,exceptions,4
csa_port,hold_slack_ns,0.004248
csa_port,period_ns,1.25
csa_port,power_mw,10.5755
csa_port,setup_slack_ns,0.140395
csa_port,synth_cells,30434
csa_port,timed_endpoints,34880
csa_port,wire_length_um,272887
csa_top,bench_comp_wait_cycles,229
csa_top,bench_credit_return_cycles,3
csa_top,bench_cycles,29285
csa_top,bench_drain_cycles_per_line,4
csa_top,bench_drain_one_port_cycles_per_line,7.92
csa_top,bench_drain_three_ports_cycles_per_line,4
csa_top,bench_drain_two_ports_cycles_per_line,4
csa_top,bench_pcrdgrant_cycles,6
csa_top,cell_area_um2,14912.6
csa_top,core_area_um2,170283
csa_top,die_area_um2,172093
csa_top,excepted_endpoints,296
csa_top,exceptions,8
csa_top,hold_slack_ns,0.001572
csa_top,max_delays_ns,5
csa_top,period_ns,1.25
csa_top,power_mw,194.68
csa_top,setup_slack_ns,0.183338
csa_top,synth_cells,64103
csa_top,timed_endpoints,101968
csa_top,wire_length_um,2.38911e+06
