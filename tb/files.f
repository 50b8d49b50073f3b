tb/csa_tb_pkg.sv
tb/csa_scoreboard.sv
tb/chi_fabric.sv
tb/eib_home.sv
tb/reg_host.sv
tb/tb.sv
