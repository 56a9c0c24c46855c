source [file join [file dirname [info script]] speed_grades.sdc]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name cap_clk -period $cap_period [get_ports cap_clk]

# TEST PORTS
# Functional operation holds the test controls low, so every clock_mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped outside test, and its mux inputs are deselected anyway.
set_case_analysis 0 [get_ports scan_clk]

# The scan inputs are held low outside test. Only the scan flip-flops read them, and only while scan_en is high.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# PLAYBACK, WEST AND EAST
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 285 [get_ports play_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports play_in_*]
set_output_delay {*}$core_outside -max 320 [get_ports play_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports play_out_*]

# Nothing samples scan_out outside test. It keeps the budget of the east outputs so that the chain ends stay timed.
set_output_delay {*}$core_outside -max 320 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# CAPTURE, SOUTH
# cap_in_* are launched with the forwarded cap_clk, so they are timed against the cap_clk pin and not the tree.
set_input_delay -clock cap_clk -max 355 [get_ports cap_in_*]
set_input_delay -clock cap_clk -min 0 [get_ports cap_in_*]

# REGISTER PORT, NORTH
set cfg_outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports -filter {direction == input} s_axil_*]
set axil_outputs [get_ports -filter {direction == output} s_axil_*]
set_input_delay {*}$cfg_outside -max 780 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 780 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# CAPTURE FIFO CROSSINGS
proc first_stages_on {clock} {
    set stages {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match {*u_sync_*first_stage*/D} [get_full_name $pin]]} {
            lappend stages $pin
        }
    }
    return $stages
}

# The Gray pointers and the reset status cross between cap_clk and core_clk into two-stage sync_cells.
# The bound keeps the bits of a pointer within one core period of each other, and hold has no meaning across these clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cap_clk] -to [first_stages_on core_clk]
set_false_path -hold -from [get_clocks cap_clk] -to [first_stages_on core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [first_stages_on cap_clk]
set_false_path -hold -from [get_clocks core_clk] -to [first_stages_on cap_clk]
