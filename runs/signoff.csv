name,figure,value
csa_port,bench_comp_wait_cycles,229
csa_port,bench_credit_return_cycles,3
csa_port,bench_cycles,10952
csa_port,bench_drain_cycles_per_line,4
csa_port,bench_pcrdgrant_cycles,5
csa_port,cell_area_um2,6052.95
csa_port,core_area_um2,8666.12
csa_port,die_area_um2,9073.66
csa_port,excepted_endpoints,0
csa_port,exceptions,4
csa_port,hold_slack_ns,0.006766
csa_port,period_ns,1.25
csa_port,power_mw,10.5582
csa_port,setup_slack_ns,0.119588
csa_port,synth_cells,29402
csa_port,timed_endpoints,34784
csa_port,wire_length_um,256852
csa_top,bench_comp_wait_cycles,229
csa_top,bench_credit_return_cycles,3
csa_top,bench_cycles,10952
csa_top,bench_drain_cycles_per_line,4
csa_top,bench_pcrdgrant_cycles,5
csa_top,cell_area_um2,11671.8
csa_top,core_area_um2,170807
csa_top,die_area_um2,172620
csa_top,excepted_endpoints,202
csa_top,exceptions,8
csa_top,hold_slack_ns,0.013392
csa_top,max_delays_ns,5
csa_top,period_ns,1.25
csa_top,power_mw,191.022
csa_top,setup_slack_ns,0.193333
csa_top,synth_cells,53541
csa_top,timed_endpoints,84640
csa_top,wire_length_um,1.9755e+06
