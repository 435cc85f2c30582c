# Functional constraints with one name that matches nothing and one unconstrained output
create_clock -name core_clk -period 12.003 [get_ports core_clk]
create_clock -name axi_clk -period 24.006 [get_ports axi_clk]
set_input_delay -clock core_clk -max 4.8 [get_ports {line_valid line_frame_start line_data[*] line_parity}]
