current_design guanabana_dpd
create_clock -name core_clk -period 709.2000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
puts "constraints read"
set_input_delay 285.0000 -clock [get_clocks {core_clk}] -max [get_ports {d}]
set_output_delay 320.0000 -clock [get_clocks {core_clk}] -max [get_ports {q}]
set_false_path -hold -to [get_pins {u_stage.second_stage$_DFF_P_/D}]
