current_design guanabana_dpd
create_clock -name scan_clk -period 5000.0000 [get_ports {core_clk}]
source [file join [file dirname [info script]] common.sdc]
set_input_delay 1500 {*}[at_mean_arrival scan_clk] [get_ports {scan_in}]
