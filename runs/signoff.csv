name,figure,value
csa_port,bench_credit_return_cycles,3
csa_port,bench_cycles,10952
csa_port,bench_drain_cycles_per_line,4
csa_port,bench_pcrdgrant_cycles,5
csa_port,cell_area_um2,5754.61
csa_port,core_area_um2,8618.76
csa_port,die_area_um2,9025.14
csa_port,excepted_endpoints,0
csa_port,exceptions,4
csa_port,hold_slack_ns,0.007339
csa_port,period_ns,1.25
csa_port,power_mw,10.3281
csa_port,setup_slack_ns,0.133953
csa_port,synth_cells,29107
csa_port,timed_endpoints,34640
csa_port,wire_length_um,258348
csa_top,bench_credit_return_cycles,3
csa_top,bench_cycles,10952
csa_top,bench_drain_cycles_per_line,4
csa_top,bench_pcrdgrant_cycles,5
csa_top,cell_area_um2,11094.5
csa_top,core_area_um2,171093
csa_top,die_area_um2,172916
csa_top,excepted_endpoints,242
csa_top,exceptions,8
csa_top,hold_slack_ns,0.006462
csa_top,max_delays_ns,5
csa_top,period_ns,1.25
csa_top,power_mw,106.168
csa_top,setup_slack_ns,0.235261
csa_top,synth_cells,51223
csa_top,timed_endpoints,83563
csa_top,wire_length_um,1.87936e+06
