include = ["signoff/guanabana_dpd.limits.toml", "signoff/guanabana_dpd_common.toml"]
design = "build/holdoff/design.json"

[files]
synth = "build/guanabana_dpd_holdoff/synth_spares.v"
def = "build/guanabana_dpd_holdoff/6_final.def"
gds = "build/guanabana_dpd_holdoff/6_final.gds"

# RELEASE 1.2 FINAL DATABASE
# A metal-only change: every cell, filler and tap keeps its master and place,
# and the three spare flip-flops of the fix are the clock trees' only new sinks.
[frozen]
start = "build/guanabana_dpd_spares/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_34_sdfhx1_0", "spare_46_sdfhx1_0", "spare_11_sdfhx1_0"]
reason = "the hold-off's three registers are spare flip-flops of release 1.2, which join ungated leaves of the core_clk tree"

# CHANGE SIZE
# No cell is added or moved. The stage touches 57 nets: the fix's own, the
# moved loads' old nets, the island tie nets that the used spares leave, the
# three clock leaves, the three scan links and revision bit 0's pair. The
# first sign-off run counted 58 rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 62

# GATED CLOCK ACTIVITY
# As for release 1.2, from the patched testbench.
[[extra_bench]]
top = "guanabana_dpd_gate_tb"
files = ["build/holdoff/src/tb/guanabana_dpd_tb_pkg.sv", "build/holdoff/src/tb/axil_checker.sv", "build/holdoff/src/tb/axil_master.sv", "build/holdoff/src/tb/capture_driver.sv", "build/holdoff/src/tb/crossover_plant.sv", "build/holdoff/src/tb/filter_checker.sv", "build/holdoff/src/tb/guanabana_dpd_tb.sv", "build/holdoff/src/tb/playback_driver.sv", "build/holdoff/src/tb/clock_gate_monitor.sv", "build/holdoff/src/tb/guanabana_dpd_gate_tb.sv"]
plusargs = ["+test=filter", "+test=swap", "+test=train_open", "+test=train_cases", "+test=workload", "+test=reset_core", "+test=reset_cfg", "+test=reset_cap", "+test=fifo", "+test=registers", "+test=scan", "+test=bands"]
