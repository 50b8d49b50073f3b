tb/csa_tb_pkg.sv
tb/csa_scoreboard.sv
tb/pair_figures.sv
tb/pair_monitor.sv
tb/chi_fabric.sv
tb/eib_home.sv
tb/reg_host.sv
tb/write_queue_probe.sv
tb/tb.sv
