# Constraints that name nothing in csa_port, which the placed-design check must refuse
set_input_delay 100 -clock core_clk [get_ports chi_missing_flit]
set_false_path -to [get_pins u_missing/D]
