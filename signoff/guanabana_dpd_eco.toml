include = ["signoff/guanabana_dpd.limits.toml", "signoff/guanabana_dpd_common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/guanabana_dpd_eco/synth.v"
def = "build/guanabana_dpd_eco/6_final.def"
gds = "build/guanabana_dpd_eco/6_final.gds"

# RELEASE 1.0 ROUTED DATABASE
# The ECO adds cells in free sites and moves no start cell. Its two OUTPUT_MUTE
# registers join the cfg_clk tree, which is the only change to a clock tree.
[frozen]
start = "build/guanabana_dpd/5_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_registers.output_mute*"]
reason = "the two OUTPUT_MUTE registers are new sinks of a cfg_clk leaf buffer"

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 100

# GATED CLOCK ACTIVITY
# As for release 1.0, from the patched testbench.
[[extra_bench]]
top = "guanabana_dpd_gate_tb"
files = ["build/eco/src/tb/guanabana_dpd_tb_pkg.sv", "build/eco/src/tb/axil_checker.sv", "build/eco/src/tb/axil_master.sv", "build/eco/src/tb/capture_driver.sv", "build/eco/src/tb/crossover_plant.sv", "build/eco/src/tb/filter_checker.sv", "build/eco/src/tb/guanabana_dpd_tb.sv", "build/eco/src/tb/playback_driver.sv", "build/eco/src/tb/clock_gate_monitor.sv", "build/eco/src/tb/guanabana_dpd_gate_tb.sv"]
plusargs = ["+test=filter", "+test=swap", "+test=train_open", "+test=train_cases", "+test=workload", "+test=reset_core", "+test=reset_cfg", "+test=reset_cap", "+test=fifo", "+test=registers", "+test=scan", "+test=bands"]
