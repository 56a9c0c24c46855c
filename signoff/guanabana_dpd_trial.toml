include = ["signoff/guanabana_dpd.limits.toml", "signoff/guanabana_dpd_common.toml"]
design = "build/trial/design.json"

[files]
synth = "build/guanabana_dpd_trial/synth.v"
def = "build/guanabana_dpd_trial/6_final.def"
gds = "build/guanabana_dpd_trial/6_final.gds"

# RELEASE 1.2 FINAL DATABASE
# A metal-only change: every cell, filler and tap keeps its master and place.
[frozen]
start = "build/guanabana_dpd_spares/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# CHANGE SIZE
# No cell is added, and the stage moves one input between the two tie nets of
# revision bit 0, so those two nets alone are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

# GATED CLOCK ACTIVITY
# As for release 1.2, from the trial's testbench.
[[extra_bench]]
top = "guanabana_dpd_gate_tb"
files = ["build/trial/src/tb/guanabana_dpd_tb_pkg.sv", "build/trial/src/tb/axil_checker.sv", "build/trial/src/tb/axil_master.sv", "build/trial/src/tb/capture_driver.sv", "build/trial/src/tb/crossover_plant.sv", "build/trial/src/tb/filter_checker.sv", "build/trial/src/tb/guanabana_dpd_tb.sv", "build/trial/src/tb/playback_driver.sv", "build/trial/src/tb/clock_gate_monitor.sv", "build/trial/src/tb/guanabana_dpd_gate_tb.sv"]
plusargs = ["+test=filter", "+test=swap", "+test=train_open", "+test=train_cases", "+test=workload", "+test=reset_core", "+test=reset_cfg", "+test=reset_cap", "+test=fifo", "+test=registers", "+test=scan", "+test=bands"]
