source [file join [file dirname [info script]] speed_grades.sdc]

# CLOCKS
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# TEST PORTS
# Shift mode: every clock_mux selects scan_clk and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped by the tester during shift, and their mux inputs are deselected anyway.
set_case_analysis 0 [get_ports {core_clk cfg_clk cap_clk}]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# SCAN CHAINS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 1500 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 1500 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester drives and samples the functional ports on scan_clk as well, with the same budget as the chains.
set functional_inputs [get_ports {play_in_* cap_in_* s_axil_*} -filter {direction == input}]
set functional_outputs [get_ports {play_out_* s_axil_*} -filter {direction == output}]
set_input_delay {*}$scan_outside -max 1500 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 1500 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
