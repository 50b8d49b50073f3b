name,figure,value
csa_port,bench_comp_wait_cycles,229
csa_port,bench_credit_return_cycles,3
csa_port,bench_cycles,29861
csa_port,bench_drain_cycles_per_line,4
csa_port,bench_drain_group_cycles_per_line,4
csa_port,bench_drain_one_port_cycles_per_line,7.92
csa_port,bench_drain_three_ports_cycles_per_line,4
csa_port,bench_drain_two_ports_cycles_per_line,4
csa_port,bench_inbound_messages_per_quarter_cycle,1
csa_port,bench_pcrdgrant_cycles,5
csa_port,cell_area_um2,6130.89
csa_port,core_area_um2,8772.84
csa_port,die_area_um2,8976.61
csa_port,excepted_endpoints,0
csa_port,exceptions,4
csa_port,hold_slack_ns,0.006561
csa_port,period_ns,1.25
csa_port,power_mw,10.69
csa_port,setup_slack_ns,0.21154
csa_port,synth_cells,30583
csa_port,timed_endpoints,34888
csa_port,wire_length_um,266429
csa_top,bench_comp_wait_cycles,229
csa_top,bench_credit_return_cycles,3
csa_top,bench_cycles,29861
csa_top,bench_drain_cycles_per_line,4
csa_top,bench_drain_group_cycles_per_line,4
csa_top,bench_drain_one_port_cycles_per_line,7.92
csa_top,bench_drain_three_ports_cycles_per_line,4
csa_top,bench_drain_two_ports_cycles_per_line,4
csa_top,bench_inbound_messages_per_quarter_cycle,1
csa_top,bench_pcrdgrant_cycles,5
csa_top,cell_area_um2,15841.4
csa_top,core_area_um2,170807
csa_top,die_area_um2,172620
csa_top,excepted_endpoints,216
csa_top,exceptions,8
csa_top,hold_slack_ns,0.009941
csa_top,max_delays_ns,5
csa_top,period_ns,1.25
csa_top,setup_slack_ns,0.233982
csa_top,synth_cells,65993
csa_top,timed_endpoints,104180
csa_top,wire_length_um,2.46264e+06
